# port groups as name, clock, direction and ports
set port_groups {
  {rx       dsp_clk in  {rx_valid rx_i[*] rx_q[*]}}
  {ch       dsp_clk out {ch_valid ch_i[*] ch_q[*] ch_num[*]}}
  {scan     dsp_clk in  {scan_in[*]}}
  {host_in  hclk    in  {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}}
  {host_out hclk    out {hreadyout hresp hrdata[*] irq}}
}

# The clock pin of each register behind or ahead of a port, traced through the database across combinational
# cells, since the timer's own fan-in search stops short at some inverters behind QN pins. Clock gates, latches and
# macros end a trace without a register, and an input that nothing reads has none.
proc port_registers {direction patterns} {
  set block [ord::get_db_block]
  set clock_pins {}
  set found 0
  foreach port [get_ports $patterns] {
    set pending [list [[$block findBTerm [get_full_name $port]] getNet]]
    set seen {}
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
          if {[[$iterm getMTerm] getName] ne "CLK"} {
            lappend clock_pins [$inst getName]/CLK
            incr found
          }
          continue
        }
        if {[$master isBlock] || [string match ICG* [$master getName]] || [string match DLL* [$master getName]]} {
          continue
        }
        foreach next [$inst getITerms] {
          if {$direction eq "in" ? [$next isOutputSignal] : [$next isInputSignal]} {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
  if {$found == 0} {
    puts "ERROR: no port of $patterns reaches a register"
    exit 1
  }
  return [lsort -unique $clock_pins]
}
