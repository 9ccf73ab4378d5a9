# Core of run i1 of release 1.1, 2365.32 x 1476.96 um
source flow/trace_renderer/config.tcl
set core_utilization 0.4547
set core_aspect 1.6015
