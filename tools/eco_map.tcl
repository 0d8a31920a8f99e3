# the ECO patch, synthesized onto the kinds of cell that the spare groups hold
set out $::env(ECO_MAP_DIR)
file mkdir $out

set_thread_count 1
read_liberty $::env(ECO_MAP_LIBS)

# every kind but the spare gates' is barred
set_dont_use *
unset_dont_use $::env(ECO_MAP_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

read_rtl -top eco_patch $::env(ECO_MAP_RTL)
link_design eco_patch
synthesize -effort high -goal area
write_netlist -flat $out/patch_mapped.v
report_results
