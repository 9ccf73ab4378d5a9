Sign-off of release 1.0
=======================

Commit ``a5a9fee`` was cloned fresh into a folder beside the project, so that the lock check had the locked limits to compare, and built from nothing with ``make signoff-record THREADS=6``.
The run synthesized the RTL with review cases S1 and S3 fixed and the constraints of S2, laid it out, wrote the views, ran the whole sign-off in both modes at three corners and then the project's own scripts.
It took 3,014 s (50 minutes), of which about 15 were the flow and 27 sign-off's DRC.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 209 s
   PASS  slack        42 of 42 items passed, 213 s
   PASS  mutants      2 of 2 items passed, 261 s
   PASS  gatesim      24 of 24 items passed, 336 s
   PASS  ir           2 of 2 items passed, 566 s
   PASS  rtl          7 of 7 items passed, 728 s
   PASS  drc          3 of 3 items passed, 1621 s
   SIGNOFF PASS trace_renderer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check had nothing to compare, since ``--record`` writes ``runs/signoff.csv`` in that run, and the file is committed from it.
The release run that followed is below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release layout
     - Layout of ``446de25``
   * - Setup slack at ss, functional mode
     - +0.301 ns
     - +0.69 ns
   * - Hold slack at ff (ss, tt)
     - +0.120 ns (+0.535, +0.241)
     - +0.132 ns (+0.582, +0.245)
   * - Worst slew at ss, SRAM output load
     - 0.481 ns, 25.67 fF
     - 0.453 ns, 26.52 fF
   * - Mean clock arrival at ss (sign-off), skew, clock-pin slew at tt
     - 2.753 ns, 0.268 ns, 108 ps
     - 2.78 ns, 0.34 ns, 113 ps
   * - Port skew
     - 0.096 ns
     - 0.14 ns
   * - Cells after synthesis, cell area
     - 37,686, 516,652 um2
     - 38,457, 512,974 um2
   * - Die
     - 2359.7 x 1479.2 um, 3,490,622 um2
     - 2365.3 x 1482.0 um, 3,505,220 um2
   * - Wire
     - 2.64 m
     - 2.72 m
   * - IR drop, power on the workload at tt
     - 0.05%, 125.3 mW
     - 0.05%, 126.0 mW
   * - Lines, branches, mutants, control mutants
     - 99.5%, 98.4%, 90%, 100%
     - 99.5%, 98.2%, 86.7%, 95%

The setup slack is 0.39 ns smaller than before, on an internal path (below).
The ECO stage repairs setup to 0.05 ns on the router's own extraction, which read the release layout's worst path 0.25 ns slower than sign-off, so the layout ends near where that repair stopped.

Worst paths
-----------

``scripts/worst_paths.py`` reads sign-off's own timing reports and lists the largest stage delays of each data path.

.. code-block:: text

   func setup at ss_100C_1v60: slack +0.301 ns, group clk
     from g_engine[2].u_engine.span_count[1]$_DFF_PP0_
     to   u_dispatch.drain_stripe[5]$_DFFE_PP0P_
      1.060 ns  _3444_/X (sky130_fd_sc_hd__or4_1)
      0.890 ns  g_engine[2].u_engine.span_count[1]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_2)
      0.872 ns  u_dispatch._229_/X (sky130_fd_sc_hd__or2_2)
      0.643 ns  u_dispatch._222_/X (sky130_fd_sc_hd__and3_2)
   func hold at ff_n40C_1v95: slack +0.120 ns, group clk
     from u_setup.s7_xa[9]$_DFFE_PP_
     to   u_setup.s6_xa[10]$_DFFE_PP_
      0.210 ns  u_setup.s7_xa[9]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_1)
   shift setup at ss_100C_1v60: slack +5.027 ns, group path
     from u_ring.req_addr[13]$_DFFE_PP_
     to   u_regs.dropped_outside[15]$_DFFE_PP0P_
      1.377 ns  u_regs._0774_/X (sky130_fd_sc_hd__or4_1)
      1.185 ns  u_regs._0785_/X (sky130_fd_sc_hd__or4_4)
      1.096 ns  u_regs._0804_/X (sky130_fd_sc_hd__and4b_4)
   shift hold at ff_n40C_1v95: slack +0.120 ns, group clk
     (the same path as in the functional mode)

- The functional setup path runs from an engine's span count, through the wide OR of every engine's idle state (``_3444_``, an ``or4_1`` that takes 1.06 ns), into dispatch's drain start and stripe.
  We would try next to register the engines' idle flags in dispatch, which costs one cycle of the frame's end and none of the merge rate, or to let the router upsize the ``or4_1``, which the ECO stage left because the path met its 0.05 ns margin.
- The hold path is a scan connection between neighbouring registers of setup, ``Q`` straight to ``SCD``, which the flow padded to 0.12 ns at ff (its hold margins are 0.15 ns at global route and 0.10 ns in the ECO stage).
  We would leave it: it passes at every corner, and a tighter margin costs hold buffers in the crowded vertical channels.
- In the shift mode the worst setup path is the register file's address decode on the ring's request bundle, with 5 ns in hand at the shift clock.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result on the release layout
   * - Scan flush
     - PASS, eight chains of 1,015 to 1,016 flops on ``clk`` and one of 158 on ``ring_clk``
   * - Four-state smoke run on the final netlist
     - PASS
   * - Clock on sign-off's parasitics
     - PASS, insertion 3.001 ns at ss, skew 0.281, 0.182 and 0.139 ns at ss, tt and ff
   * - Stream ports against the neighbours' clocks
     - FAIL in the run, on the script's own fault (``s_axis_tkeep`` still taken for unread); PASS at all three corners with the script of commit ``bd62d05`` on the same layout (run record "Port timing against the neighbours")
   * - Global-route overflow
     - FAIL, 2,054 gcell edges
   * - Layer RC correlation
     - FAIL, 17 of 200 endpoints outside 0.6 ns
   * - Stage margins
     - FAIL, losses 1.54, 1.48 and 0.93 ns against margins 0, 0 and 0.45 ns

The last three stand in the pending list (run records "Congestion in the horizontal channels" and "Stage margins").

Release run
-----------

In the same clone, ``signoff run signoff/trace_renderer.toml --release --out build/signoff_release`` then ran every check again with the release bars, the record check against the committed figures included.
It took 2,072 s (35 minutes), of which 31 were DRC and LVS.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1838 s
   PASS  lvs          210 of 210 items passed, 2063 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trace_renderer: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report marks the run as a release run with nothing left unrun.
The SRAMs are black boxes in DRC and LVS, and DRC did not check density, as the run notes say.
The project's own open targets (overflow, layer RC, stage margins) are not checks of the command, so they do not enter its verdict and stay open in the pending list.
