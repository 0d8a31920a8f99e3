Fourth sign-off run
===================

Run signoff-4 judges the routed design of run route-4 (commit 2867f99) on the checks that its layout changes can move,
with ten cores (``--only clocks,ir,drc,slack,routing,grid``). It is not a whole run, so its verdict is PARTIAL, and the
checks it leaves out keep the results of run signoff-3.

The run had not finished when this record was written.
