# Core of runs q1 and q2 of release 1.1, 2362.56 x 1479.68 um
source flow/trace_renderer/config.tcl
set core_utilization 0.4537
set core_aspect 1.5967
