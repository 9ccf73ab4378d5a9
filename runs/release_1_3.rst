Release 1.3 (ECO 1)
===================

ECO 1 gives segment bit 84 the meaning ``no_die``, and is made on the final routed database of release 1.2 as a scripted stage (Flow library, section ECO 1).
The frozen release stays as it was and is still built by ``make``.
Runs used ``THREADS=8``.

Finding the change
------------------

``make eco1`` synthesizes the patched sources (9 s) and compares the netlist with the frozen final netlist (``scripts/eco_compare.py``, about a minute):

.. code-block:: text

   registers: 9009 frozen, 9046 new, 9009 in both
   registers only in the new netlist: 37
   registers only in the frozen netlist: 0
   registers whose next state differs with the new registers at 0: 0
   registers whose next-state logic reads a new register: 192
   registers whose next state changes through the new registers: 192
   next-state logic of the new registers: 40 gates
   select u_fetch.done_no_die, 32 data registers
     u_fetch.done_own_x[0]: ~u_fetch._0375_
     u_fetch.done_own_x[1]: u_fetch._0612_, u_fetch._0395_ when u_fetch.done_die_end=0
     u_fetch.done_own_x[5]: u_fetch._0424_ when u_fetch.done_die_end=0, u_fetch._0632_ when u_fetch.done_die_end=1
     ...
   patch: 37 registers, 40 gates of their next state, 34 multiplexers at 32 patch points

The first version of the script compared the 192 queue registers on 512 random vectors only and found 190 of them changed; the push into one queue entry with ``no_die`` set and the endpoints differing is rare enough that two showed no difference, and no patch point then fitted bit 4 of x.
The cones of the registers that read a new register are now simulated again on 8,192 vectors.
Copying the changed cones from the new synthesis, the script's first method, took 235 gates and 37 registers; patch points where the RTL makes its choice take 76.

Layout
------

The change lands where the frozen layout has least room: within 50 um of a patch point 12% of the area is fill, in gaps of one to eight sites, and channel 1-2 above it carries most of the frozen layout's global-route overflow.
Every attempt below reached a routed layout; each was judged at the ECO stage's log and the final stage's slack, and the fourth by a whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Placement of the new cells
     - Routing and repair
     - Result
   * - 1
     - All beside their siblings or loads; 101 moved over 12 rows, up to 271 um
     - Incremental, 64 iterations
     - The router traded 9 to 49 shorts back and forth for 40 iterations; stopped
   * - 2
     - As 1, two free sites on either side of each new cell
     - 24 iterations, then rounds on the nets of the violations
     - No violation after one round (45 nets); final setup slack -9.57 ns: a patch multiplexer 150 um from its net, whose wires detoured to 1.95 and 2.56 mm
   * - 3
     - Multiplexers first (up to 136 um away), registers and hold logic in bins with room
     - As 2
     - Setup -1.70 ns, at ``pair_no_die``, whose enable comes late and which stood far from its sibling
   * - 4
     - As 3, the five ``no_die`` registers beside their siblings
     - As 2
     - Setup +0.31 ns, hold +0.15 ns. Whole sign-off: 26 checks pass; antenna (78 nets), electrical (390 slews and 85 loads over at ss), clocks (210 ps of slew at 113 new clock pins, tt) and the goal ``nets_rerouted`` (2,587) fail
   * - 5
     - As 4, each new register on the nearest clock leaf of its sibling's clock source
     - As 2, then limit rounds on OpenROAD's extraction (a step stronger, or a buffer) and antenna rounds
     - Pins over a limit 485, 314, 216, 110 in four rounds; antenna nets 59, 7, 4; the last routing ended with 94 violations, so the stage failed
   * - 6
     - As 5
     - Rounds on violations after every routing; limit rounds with the family's strongest cell and buffers, also on frozen nets that detours lengthened
     - Pins over a limit 485, 257, 361: buffers added after routing were legalized up to 2 mm from their nets; stopped
   * - 7 (first release)
     - As 5, hold logic of the arrived endpoint by the frozen cells that feed it
     - As 6, limit rounds with the strongest cell alone, no buffers after routing
     - Pins over a limit 485 and 294; no router or antenna violation. Release run below
   * - 8 (trial)
     - As 7
     - As 7, without the repair on placement estimates before routing
     - Pins over a limit 493 and 293; setup +0.26 ns and hold -0.19 ns on the router's estimate; not taken further
   * - 9 (second release)
     - As 7, all new cells legalized in one pass
     - As 7
     - Pins over a limit 175 and 119; sign-off below

Nets rerouted
-------------

The router takes up and moves neighbouring wires to make room.
In attempt 4, 2,337 frozen nets changed their wires, 66 of them clock nets, besides 259 new nets, against 356 nets whose pins the change touched; the first release layout has 3,777 rerouted nets and 2,960,123 um of wire, the second 1,627 and 2,720,034 um, against release 1.2's 2,685,026 um.
We tried to hold the frozen wires:

- Frozen nets with wires within 30 um of a touched net (39,531) were made special for the detailed routing, with their shapes as special wires, and given their wires back afterwards. The router then found no access to 129 pins of the new cells, shut in by the held wires over the sites that fill had left.
- Nets with a shape over a new cell were left free (561): 15 pins, of repair buffers, still had no access.
- Nets over any added cell were left free (1,370): the router ended at 339 violations after 24 iterations, and the global routing of the first round on them stopped on congestion (GRT-0232).

So the goal ``nets_rerouted`` stands in ``signoff/pending`` with the second release run's figure and this cause.

First release run
-----------------

From a fresh clone (``/work/rel13`` beside the project, ``build`` linked to an empty folder), at the default ``THREADS=8``:

- ``make signoff-record`` at commit ``b296b3e``, which holds the frozen design as release 1.2 did: SIGNOFF PASS, 29 checks, the lock among them, in 37.5 minutes with synthesis, layout and views. Every figure of its record equals release 1.2's committed record (setup 1.314 ns, hold 0.150 ns, 38,127 cells, 125.9 mW). The project's scripts pass (scan flush, smoke run on the final netlist, clock, ports, SRAM input slew, layer RC, stage margins) but global-route overflow, at 1,533 edges as before.
- ``make signoff-eco1-record`` at commit ``f80ee77`` (the ECO stage as released): 48 minutes with the ECO's synthesis, stage, final stage and views. SIGNOFF FAIL, 28 checks passed, electrical and goals failed, record written (``runs/signoff.csv``, rows ``trace_renderer-eco1``):

.. code-block:: text

   FAIL  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 287 pins over; worst eco1.u_fetch._4322_/A2 4.939 ns (at most 1)
         fail capacitance/func/ss_100C_1v60: 2 pins over; worst _3951_/Y 726.8 fF (at most 661)
         fail slew/func/tt_025C_1v80: 91 pins over
         fail slew/func/ff_n40C_1v95: 26 pins over
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 37 changes
   PASS  antenna      1 of 1 items passed
   PASS  lvs          218 of 218 items passed
   FAIL  goals        5 of 7 items passed
         fail cells_added: 364 (at most 340)
         fail nets_rerouted: 3777 (at most 600) [open: ...]
   SIGNOFF FAIL trace_renderer-eco1 (not signed off): 28 passed; failed: electrical, goals

  The pending rows for the slew misses and the added cells were committed while that run was going, after it had read the list, so the run counted only ``nets_rerouted`` as open.
  The project's scripts on the ECO layout pass: scan flush on all nine chains with the ECO's chain table (chain 6: 1,143), the four-state smoke run on its final netlist, the clock on sign-off's parasitics (insertion 3.062 ns, skew 0.281 ns at ss), the stream ports against the neighbours at ss, tt and ff, and the SRAM input slew (worst 0.475 ns, none over 0.5 ns).

- ``signoff run signoff/trace_renderer_eco1.toml --release`` in the same clone, with all three pending rows in place: SIGNOFF FAIL, 29 checks passed, the record check among them (18 of 18 figures within 2% of the record), in 17 minutes. The release bars allow nothing open, and electrical and goals fail on the rows of ``signoff/pending``:

  .. code-block:: text

     FAIL  electrical   11 of 19 items passed, 111 s
           fail slew/func/ss_100C_1v60: 287 pins over; worst eco1.u_fetch._4322_/A2 4.939 ns (at most 1) [open: ...]
     FAIL  goals        5 of 7 items passed, 0 s
           fail cells_added: 364 (at most 340) [open: ...]
           fail nets_rerouted: 3777 (at most 600) [open: ...]
     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF FAIL trace_renderer-eco1 (not signed off): 29 passed; failed: electrical, goals; not applicable: rebuilt, levels, faults

- ``signoff run signoff/trace_renderer_eco1.toml`` once more in the same clone, with the pending rows read from the start: SIGNOFF OPEN in 15 minutes.

  .. code-block:: text

     SIGNOFF OPEN trace_renderer-eco1 (not signed off): 29 passed; open: electrical, goals; not applicable: rebuilt, levels, faults

The stage's own log, from the release run:

.. code-block:: text

   ECO cells added: 113
   [WARNING DPL-9537] On the routed layout 36 cell(s) moved over 12 rows, eco1_take_mux_12 by 135.8 um
   [WARNING DPL-9537] On the routed layout 19 cell(s) moved over 12 rows, u_fetch.done_no_die$_DFFE_PP_ by 85.6 um
   ECO scan: chain 6 grows by 37 to 1143 registers
   [INFO RSZ-0038] Inserted 121 buffers in 117 nets.
   ECO nets routed again: 358
   ECO first routing: routing ends with violations on 0 nets
   ECO limits round 1: 485 pins over their slew or load limit
   ECO limits round 1: 128 new drivers take a stronger cell; pins on nets of frozen drivers: 58
   ECO limits round 2: 294 pins over their slew or load limit
   ECO limits round 2: 2 new drivers take a stronger cell; pins on nets of frozen drivers: 69
   ECO antenna round 1: 0 nets over the antenna rules
   ECO detailed violations 0

The corner placement
--------------------

Of the 91 nets over a limit at that sign-off, 88 were driven by the 121 buffers that repair on placement estimates added before routing, and their nets spanned 1.5 to 1.9 mm.
A trial without that repair (attempt 8) left as many pins over, so we looked at the cells: the 32 hold multiplexers of the arrived endpoint stood in the core's lower left corner, at x and y under 60 um, 1.5 to 1.9 mm from the fetch unit.
From attempt 3 on, the stage legalized the patch multiplexers first, with the registers and their hold logic not yet placed; that pass placed them as well, where it found room near the origin, and the later pass saw them as placed and left them there.
The registers themselves were given their places afterwards, which is why only the hold logic was lost.
So attempts 3 to 8 carried the fault, and the slews, the added buffers and part of the rerouted nets of the first release run came from it.
The stage now places every new cell first and legalizes them all in one pass (commit ``e738368``).

Second release run
------------------

In the same clone, at commit ``e738368``:

- ``make signoff-eco1-record``: 35 minutes with the ECO stage, final stage and views built again. 28 checks passed; the goals check failed only because the pending row for ``cells_added`` had nothing left under it (170 cells added), and electrical stood open. The project's scripts on the ECO layout pass for the scan flush (chain 5 grows from 1,107 to 1,144), the smoke run on the final netlist, the clock on sign-off's parasitics (insertion 3.035 ns, skew 0.256 ns at ss) and the ports against the neighbours at ss, tt and ff, and fail for the SRAM input slew: ``csb1`` of the correction table reads 0.608 ns against 0.5 ns, one pin of 529. That net is frozen and its driver too; the ECO rerouted it among the neighbours.
- With the pending rows brought up to date (``cells_added`` removed), at commit ``5e662e6``, ``signoff run signoff/trace_renderer_eco1.toml --record``: SIGNOFF OPEN in 17 minutes, and the record that ``runs/signoff.csv`` holds.

  .. code-block:: text

     OPEN  electrical   13 of 19 items passed, 142 s
     PASS  lvs          218 of 218 items passed, 981 s
     OPEN  goals        6 of 7 items passed, 0 s
     SIGNOFF OPEN trace_renderer-eco1 (not signed off): 28 passed; open: electrical, goals; not applicable: rebuilt, levels, faults, record

- Then ``--release``: the session that ran it ended before the run did, so it was run again in a later session, in the same clone brought to commit ``e46ed97`` (no file that the build reads changed since ``e738368``), with ``build`` linked to a new empty folder. ``make final`` (4 minutes) and ``make eco1`` (43 minutes, with another run sharing the machine) built the frozen and the ECO layouts again, and ``signoff run signoff/trace_renderer_eco1.toml --release`` gave SIGNOFF FAIL in 31 minutes, electrical and goals failing on the rows of ``signoff/pending`` and every other check passing, the record check among them (18 of 18 figures within 2% of the record, so the layout was built again to the same figures: 118 slews, 1,627 rerouted nets):

  .. code-block:: text

     FAIL  electrical   13 of 19 items passed, 206 s
           fail slew/func/ss_100C_1v60: 118 pins over; worst u_fetch._3751_/A2 2.154 ns (at most 1), load_slew5315/X 2.153 ns (at most 1) [open: ...]
           fail capacitance/func/ss_100C_1v60: 3 pins over; worst load_slew5315/X 117.6 fF (at most 81.49), u_fetch.sum_y[13]$_DFFE_PP_/Q 119 fF (at most 102.5) [open: ...]
     FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 1627 (at most 600) [open: ...]
     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF FAIL trace_renderer-eco1 (not signed off): 29 passed; failed: electrical, goals; not applicable: rebuilt, levels, faults

.. code-block:: text

   ECO cells added: 113
   [WARNING DPL-9537] On the routed layout 88 cell(s) moved over 12 rows, eco1_take_mux_12 by 146.1 um
   ECO scan: chain 5 grows by 37 to 1144 registers
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   ECO nets routed again: 239
   ECO first routing: routing ends with violations on 0 nets
   ECO limits round 1: 175 pins over their slew or load limit
   ECO limits round 1: 10 new drivers take a stronger cell; pins on nets of frozen drivers: 131
   ECO limits round 2: 119 pins over their slew or load limit
   ECO limits round 2: 0 new drivers take a stronger cell; pins on nets of frozen drivers: 119
   ECO antenna round 1: 6 nets over the antenna rules
   ECO antenna round 2: 0 nets over the antenna rules
   ECO detailed violations 0

   FAIL  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 118 pins over; worst u_fetch._3751_/A2 2.154 ns (at most 1) [open: ...]
         fail capacitance/func/ss_100C_1v60: 3 pins over; worst load_slew5315/X 117.6 fF (at most 81.49) [open: ...]
         fail slew/func/tt_025C_1v80: 7 pins over; worst u_fetch._3751_/A2 1.219 ns (at most 1) [open: ...]
   FAIL  goals        6 of 8 items passed
         fail pending/cells_added: nothing fails under the pending row trace_renderer-eco1:goals:cells_added: remove the row
         fail nets_rerouted: 1627 (at most 600) [open: ...]

The 118 slews are on nets of frozen drivers.
This record first laid them on nets that reach a distant patch multiplexer, and concluded that only free sites near the patch points could close them; the next section corrects that reading, and the attempts after it closed all but ten.

The slews of the second release layout
--------------------------------------

The text above, and the pending row of that run, laid the 118 slews on nets that reach a distant patch multiplexer.
A later look at the layout, built again from the same commit and read with sign-off's parasitics at ss (``report_check_types`` in OpenROAD, with the nets' drivers and loads listed by a script of the session), showed otherwise.
Every pin over lies on one of 26 nets whose driver is frozen:

- 14 nets of the move's registers (``move_x`` and ``move_y``, sdfxtp_1 and _2), 82 pins: each register now also feeds the next-state gate of the ``done_own`` register of its bit, which stands with that register in a bin with room, 150 to 290 um away.
- 4 frozen buffers of the move's enables, 14 pins: their new loads were antenna repeaters, added by the stage's antenna repair and by the router's own antenna cure at the end of a route, and legalized at the core's west edge, 350 to 815 um away.
- 8 frozen nets with no new load, 23 pins: their wires were moved by the router, and the detours took them over the limit (the worst pin, 2.154 ns, is one of them).

The patch multiplexers' frozen nets, 35 to 75 um long, held none.
The antenna repair needs a word of its own: the frozen flow repairs with a ratio margin of 30%, and on the frozen layout, unchanged, that margin finds 467 nets between 70% and 100% of their ratio and gives them 413 metal bridges and 172 diodes or load gates; at no margin it finds none.
The stage repaired so on the whole layout, which also rerouted those nets.

Attempts after the second release
---------------------------------

Each attempt below ran the ECO stage from the frozen database in the project's own make flow, with its stage script changed as listed, and was judged on the stage's log (pins over a limit on OpenROAD's extraction before each limit round) and, for 12 and 13, a sign-off run of the electrical, goals, frozen, slack, antenna and routing checks.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 10
     - A buffer in the free gap nearest each frozen driver whose new loads lie over 100 um away, which takes those loads (40 buffers, buf_4, 3 to 8 um from the move's registers; 111 um from the drivers of the two enables, since no site within 60 um of them is free)
     - 64 pins over before the first limit round (175 in the second release run), 25 of them on nets of frozen drivers; stopped for the next change
   * - 11
     - As 10, antenna repair on the ECO's nets alone, with diodes alone (other nets held do-not-touch), at the margin of 30%
     - The antenna round added 126 diodes, up to 34 on one net, legalized up to 700 um away: slews up to 12 ns, setup -1.20 ns; stopped
   * - 12
     - As 10, antenna repair at no margin; in each of three limit rounds, a frozen driver over a limit gets a buffer in a free gap within 30 um of it, which takes all its loads
     - Pins over 59, 43, 25 before the rounds; sign-off: 22 pins over at ss, 5 at tt, 2 over a load limit, setup +1.302 ns, hold +0.129 ns, 177 cells added, 1,434 nets rerouted; frozen, antenna and routing pass. The router's own antenna cure had added 3 repeaters and 4 load gates, legalized far away, which now made the worst nets
   * - 13
     - As 12, the router cures antenna violations with metal bridges alone, and the antenna rounds add diodes alone
     - Pins over 75, 24, 15 before the rounds, none of them on nets of frozen drivers at the last; sign-off: 10 pins over at ss, 9 at tt, 5 over a load limit, all on the nets of five buffers beside the move's registers; setup +1.267 ns, hold +0.136 ns, 162 cells added, 1,374 nets rerouted; frozen, antenna and routing pass. Taken for the third release (commit ``59f5b0e``); its build folder had the two multiplexers of bit 5 of x in the other order (section Third release run)

The five nets left run from buffers beside five of the move's registers to the next-state gates of their ``done_own`` registers, 236 to 288 um away, and their routes detour through the crowded last stage of the move to about 400 fF (the buffer's limit is 353 fF).
Those buffers take no larger cell in their gaps; a second buffer halfway along each net, or the next-state gates placed nearer the move, are the next steps, and were not tried.
Attempts 10 to 13 ran in this session's build folders, outside a fresh clone; 12 and 13 were judged by sign-off's checks named above, not by a whole run.

Third release run
-----------------

Commit ``59f5b0e`` (the stage of attempt 13, with the router's option given by the tool hooks) was pulled into the same clone, and ``make signoff-eco1-record`` run at the default ``THREADS=8``.
The hooks file is an input of the frozen build's routed-repair stage too, so ``make final`` built the frozen layout's last three stages again: its DEF, GDS and netlist came out byte for byte as before (same MD5 sums), so the frozen build and its sign-off stand.
The ECO stage then stopped, 67 minutes into the make, on 19 detailed-routing violations:

.. code-block:: text

   ECO near buffers: 40
   ECO first routing: routing ends with violations on 15 nets
   ECO limits round 1: 59 pins over their slew or load limit
   ECO limits round 1: 6 new drivers take a stronger cell; pins on nets of frozen drivers: 26
   ECO limits round 1: 7 nets of frozen drivers over a limit, 7 of them buffered
   ECO limits round 1: routing ends with violations on 0 nets
   ECO limits round 2: 44 pins over their slew or load limit
   ECO limits round 2: 2 new drivers take a stronger cell; pins on nets of frozen drivers: 28
   ECO limits round 2: 11 nets of frozen drivers over a limit, 6 of them buffered
   ECO limits round 2: routing ends with violations on 18 nets
   ECO limits round 3: 29 pins over their slew or load limit
   ECO limits round 3: 0 new drivers take a stronger cell; pins on nets of frozen drivers: 12
   ECO limits round 3: 5 nets of frozen drivers over a limit, 0 of them buffered
   ECO antenna round 1: 0 nets over the antenna rules
   ECO detailed violations 19

Round 3 found nothing to size and no gap for a buffer, so it routed nothing, and the violations that round 2's routing had left stayed.
The stage now routes such violations again before its checks (commit ``edbcac8``).
The command chained after it, ``--release``, started on the ECO layout still in the build folder, that of the second release, and was stopped; it gave no verdict on the third.

This run did not follow attempt 13, although the scripts differed only in where the router's option was given: from the first legalization on it matched attempt 12 line for line, up to the end-of-route antenna cure that attempt 12 did not restrict.
The cause was ``scripts/eco_compare.py``: it tried patch-point candidates in the order of a set of names, which follows Python's string hashing, so the two multiplexers of bit 5 of x came out in either order (two of four hash seeds tried gave the other), and attempt 13's build folder had drawn the other order.
With the candidates sorted (commit ``ec5a345``), the two seeds tried both give the edits of this run.
So attempt 13's figures (10 slews at ss) come from the other order of those two cells, and a run in that order is not what ``make`` builds now.

Fourth release run
------------------

Commit ``edbcac8`` was pulled into the same clone and ``make signoff-eco1-record`` started again at the default ``THREADS=8``.
With the sorted candidates its edits were those of the third run, and its stage repeated the third run's log line for line up to the checks; then the new last routing took up the violations:

.. code-block:: text

   ECO limits round 2: routing ends with violations on 18 nets
   ECO limits round 3: 5 nets of frozen drivers over a limit, 0 of them buffered
   ECO antenna round 1: 0 nets over the antenna rules
   ECO last routing, pass 1, round 1: 17 nets of violations routed again
   ECO last routing, pass 1, round 2: 17 nets of violations routed again
   ECO last routing, pass 1, round 3: 17 nets of violations routed again

The same 17 nets came back in every round, with about 500 shorts and spacing violations between 507 and 523 um in x and 936 and 950 um in y, where two buffers of limit round 2 stand beside the drivers of the move's enables, so the run was stopped after 82 minutes, before sign-off.
Attempt 12, whose edits were in this order too, had ended clean: the two runs parted at the end of limit round 1's routing, where the router's antenna cure took bridges alone in this run and added repeaters and load gates in attempt 12.
So the router's bridges-only option went out of the tool hooks again (commit ``690f8d5``), and the stage that ``make eco1`` now runs is attempt 12's: the same scripts, but for a diode-only antenna round and the last routing, neither of which attempt 12 reached (its antenna check found nothing and its last routing ended clean).
That stage has not been run from a fresh clone, and no release run has passed it: release 1.3 stays the layout of the second release run, commit ``e738368``.

Attempts 14 and 15
------------------

Attempt 12's layout, read with sign-off's parasitics at ss, put 17 of its 22 slews on five nets.
Two were nets of buffers beside the move's registers whose routes had detoured far past their pins: ``eco1_near_14_net`` ran 2,404 um for 269 um between its pins, from x 328 um west to the block's edge, up to y 1,480 um, east to x 747 um and back down, at 397 fF; ``eco1_near_31_net`` ran 2,376 um and also carried a load gate of the router's antenna cure legalized 708 um away.
Four were frozen nets of repair buffers (``load_slew5256``, ``5277``, ``5288``, ``5294``), whose wires the router had moved and lengthened by 600 to 810 um, and to which its antenna cure then added repeaters legalized at the block's west edge.
Taking up the two long nets alone in a scratch session and routing them again gave each its short way, and the same run with the router's per-net length bound (a command of the place-and-route tool that OpenROAD lacks) gave the same layout, so the detours came from the state of global routing at the time, not from a lack of room.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 14 (commit ``0e8ff8f``)
     - As 12, and a second buffer in the free gap nearest the midpoint of each buffer net whose loads lie over 140 um away (33 buffers, 0 to 7 um from the midpoints); nets whose routes detour (over 1.5 times their frozen length and 100 um, or twice the half-perimeter of new pins and 150 um) routed again in each routing's rounds
     - Pins over 37, 4, 5 before the rounds; routing and antennas clean. Sign-off's electrical, goals, frozen, slack, antenna and routing checks in a trial build: 2 pins over at ss (``u_dispatch._208_/B`` 1.044 ns on ``load_slew5288``'s net, rerouted from 757 to 1,049 um; a scan input at 1.007 ns on the net of a limit-round buffer beside a frozen driver, 1,127 um long), none at tt, no load over its limit, setup +1.315 ns, hold +0.134 ns, 198 cells added, none removed or moved, 1,475 nets rerouted
   * - 14, router's antenna cure left out
     - As 14, the tool hooks give the router the option that leaves out its cure of antenna violations, for the stage's diode rounds to take
     - The log matched attempt 14 line for line to its third limit round, since the router met no antenna violation to cure in either; stopped
   * - 15 (commit ``791d40f``)
     - As 14, and from the second round of a routing on, the nets of cells within 3 um of a violation routed again with it; a frozen net detoured once it grows by a quarter of its length or 100 um; a midway buffer after a limit-round buffer too; up to four limit rounds against 95% of the slew limit
     - Built from a fresh clone of the commit (``/work/rel15``, ``build`` linked to an empty folder). Pins over 76, 47, 28 before the rounds (against 95% of the limit); the third round found 10 frozen drivers over and no gap for a buffer, so it ended the rounds; antenna round 1 found 8 nets over the rules and its routing left 12 nets of violations, the second round none over; routing clean after the last routing. Sign-off's electrical, goals, frozen, slack, antenna and routing checks: 29 pins over at ss, 1 at tt, 2 over a load limit, setup +1.314 ns, hold +0.137 ns, 210 cells added, none removed or moved, 1,515 nets rerouted. 28 of the 29 pins are on nets of frozen drivers that the router had lengthened, among them eight nets of repair buffers now 1.3 to 2.2 mm long (680 to 1,060 um in release 1.2), five of which its antenna cure had given repeaters or load gates; the worst, 1.717 ns, is on a frozen net of 142 um rerouted at 429 um. Reverted (commit ``6d26a80``)

The neighbours' rerouting (108, 69 and 69 nets in the first routing's rounds) did not settle the crowded spot: the first routing still ended with 19 nets of violations, and the wider rerouting moved more frozen wires, which the router lengthened.
The stage at the head of the repository is attempt 14's again, and the fifth release run below built it.


Fifth release run
-----------------

From a fresh clone of commit ``0e8ff8f`` (attempt 14) beside the project (``/work/rel14``, ``build`` linked to an empty folder), ``make signoff-eco1-record`` at the default ``THREADS=8`` took 114 minutes, from 05:16 to 07:10 on 2026-12-22, while attempt 15's clone ran beside it: the frozen build to its final layout in 4 minutes, the patched RTL's synthesis and the comparison in 4, the ECO stage in 59, the final stage and views in 8, sign-off in 33 and the project's scripts in 6.
The frozen build's final DEF and netlist came out byte for byte as in this session's other builds (same MD5 sums); its GDS differs in the header's dates alone (KLayout's layout comparison finds the same cells and shapes).
The ECO's final DEF and netlist are byte for byte those of the trial build of attempt 14, which ran in a copy of a fresh clone's build folder.
The stage's log:

.. code-block:: text

   ECO cells added: 113
   ECO scan: chain 5 grows by 37 to 1144 registers
   ECO near buffers: 40
   ECO mid buffers: 33
   ECO nets routed again: 311
   ECO first routing, round 1: 463 nets of violations and 7 detoured nets routed again
   ECO first routing: routing ends with violations on 30 nets
   ECO limits round 1: 37 pins over their slew or load limit
   ECO limits round 2: 4 pins over their slew or load limit
   ECO limits round 3: 5 pins over their slew or load limit
   ECO limits round 3: routing ends with violations on 0 nets
   ECO antenna round 1: 0 nets over the antenna rules
   ECO detailed violations 0

Sign-off:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 244 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst u_dispatch._208_/B 1.044 ns (at most 1), u_fetch.beat_data[17]$_DFF_P_/SCD 1.007 ns (at most 1)
   PASS  frozen       7 of 7 items passed, 475 s
   PASS  drc          3 of 3 items passed, 1725 s
   PASS  lvs          218 of 218 items passed, 1958 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 1475 (at most 600)
   SIGNOFF OPEN trace_renderer-eco1 (not signed off): 28 passed; open: electrical, goals; not applicable: rebuilt, levels, faults, record

Setup slack +1.315 ns at ss, hold +0.133 ns, 198 cells added, none removed, resized or moved.
The project's scripts all passed: scan flush (chain 5 now 1,144 flops), the four-state smoke run on the final netlist, the clock on the extracted parasitics (insertion 3.034 ns and skew 0.255 ns at ss), the stream ports against the neighbours at each corner, and the SRAM input slew (worst ``din0[0]`` of the second segment list at 0.424 ns, none of 529 pins over 0.5 ns; the second release run had ``csb1`` of the correction table at 0.608 ns).
The run wrote its figures to ``runs/signoff.csv``; the SRAM row left ``signoff/pending``, and the electrical and rerouted-net rows took this run's figures.
``make -k ECO=eco1 views-check`` in the same clone read the hand-off views back in 6 minutes: the abstract passes with the kit's technology LEF alone (2378.60 by 1488.12 um, 190 signal pins), the standalone SDCs agree with the flow's to 0.0 ps in both modes at ss and ff, and the timing models agree with the flat block within 11.1 ps at ss and 2.5 ps at ff on every port but ``rst_n`` and ``ring_rst_n``, whose maximum-delay bound a Liberty model cannot carry (as in release 1.2), so the target exits non-zero.
With the record and the pending rows committed (``fa003c4``) and pulled into the clone, which left every file that the ECO build reads as at ``0e8ff8f``, ``signoff run signoff/trace_renderer_eco1.toml --release`` gave SIGNOFF FAIL in 29 minutes: 29 checks passed, the record check among them (18 of 18 figures), and electrical and goals failed on the rows of ``signoff/pending`` alone, since the release bars allow nothing open:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1626 s
   PASS  lvs          218 of 218 items passed, 1756 s
   FAIL  goals        6 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL trace_renderer-eco1 (not signed off): 29 passed; failed: electrical, goals; not applicable: rebuilt, levels, faults


Attempt 16
----------

The session of 2026-12-22 found the build folder empty and built ``make eco1`` from commit ``1bee383`` (every file that the ECO build reads as at ``0e8ff8f``), at ``THREADS=8``, in the project's checkout: the stage's log repeated the fifth release run's lines (37, 4 and 5 pins over before the limit rounds, one pin over at the end, ``u_fetch.beat_data[17]$_DFF_P_/SCD`` at 1.01 ns), and the final stage's slew report added ``load_slew5288/X`` at 1.00 ns.
Attempt 16 (commit ``0227c16``) aimed at those two: in the limit rounds, a buffer on a frozen net whose loads lie over 140 um from its driver goes to the free gap nearest the midpoint, within 100 um, and beside the driver only where none is found; a net that a buffer of the stage drives and that is still over a limit gets a midway buffer too; up to four rounds; each round lists its pins over.
It ran in the same build folder, from the frozen database, and was judged on the stage's log and the final stage's slew report, not by sign-off:

.. code-block:: text

   ECO limits round 1: 37 pins over their slew or load limit
   ECO mid buffer eco1_mid_35 sky130_fd_sc_hd__buf_4 on net5288: 1 loads, 91.3 um from the midpoint
   ECO limits round 1: 7 nets of frozen drivers and 0 of the stage's buffers over a limit, 7 buffered
   ECO limits round 2: 6 pins over their slew or load limit
   ECO limits round 3: 13 pins over their slew or load limit
   ECO limits round 3: no free gap for a buffer on u_fetch._0506_
   ECO limits round 4: 5 pins over their slew or load limit
   ECO limits round 4: 1 nets of frozen drivers and 1 of the stage's buffers over a limit, 0 buffered
   ECO detailed violations 0

Both of attempt 14's nets were mended (``load_slew5288``'s net took a midway buffer, and the scan input was no longer over), but the stage ended with 5 pins over on OpenROAD's extraction (1.05 to 1.26 ns in the final stage's report) against attempt 14's one: ``rebuffer7742/A`` at 1.22 ns on a frozen net with no free gap within 30 um of its driver and loads nearer than 140 um, ``eco1_near_42/X`` at 1.13 ns on a stage buffer's net whose loads lie nearer than 140 um, and three pins at 1.03 ns on the net of ``u_fetch._3462_``, which reaches ``eco1_take_mux_28`` and an antenna diode.
The routes parted from attempt 14's with the first limit round's buffers, and the later rounds found frozen nets that the router had moved (13 pins over before round 3, most at 1.00 to 1.07 ns).
So the stage went back to attempt 14's (commit ``0560b4a``), and release 1.3 stays the fifth release run's layout; no release run was made of attempt 16.


Bench on the frozen design
--------------------------

``make eco1-frozen-bench`` builds the patched bench against the frozen RTL and expects the run of the change to fail.
It does (15,050 errors in Verilator), first at:

.. code-block:: text

   ERROR cycle 5256: mismatch frame 0 stripe 0 beat 0 (row 0, columns 0 and 1): expected 000000003fffc01f got 00000000fff4000f, first at pixel 2: expected 1 got 0

With bit 84 random, six other runs of the patched bench fail on the frozen RTL as well (``correction``, ``ring_reset``, ``core_reset``, ``core_reset_pair``, ``stalls`` and both ``random`` seeds).
On the patched RTL all thirteen runs pass in the simulator and in Verilator; sign-off's bench, coverage (99.5% of lines, 98.4% of branches), mutants (27 of 30 caught, the three survivors of release 1.2) and gatesim on the synthesized and final netlists pass, and the workload gives 1,833 merged words per 1000 cycles and a 512-cycle drain.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2
     - ECO 1, first release run
     - ECO 1, second release run
     - ECO 1, fifth release run (release 1.3)
   * - Setup slack at ss
     - +1.314 ns
     - +0.418 ns
     - +1.311 ns
     - +1.315 ns
   * - Hold slack at ff
     - +0.150 ns
     - +0.136 ns
     - +0.134 ns
     - +0.133 ns
   * - Registers
     - 9,009
     - 9,046
     - 9,046
     - 9,046
   * - Cell area
     - 506,110 um2
     - 511,033 um2
     - 508,240 um2
     - 508,579 um2
   * - Wire length
     - 2,685,026 um
     - 2,960,123 um
     - 2,720,034 um
     - 2,722,430 um
   * - Clock skew (sign-off)
     - 0.243 ns
     - 0.268 ns
     - 0.244 ns
     - 0.243 ns
   * - Clock slew at register pins, tt
     - 118 ps
     - 123 ps
     - 118 ps
     - 120 ps
   * - Power on the workload
     - 125.9 mW
     - 126.3 mW
     - 126.1 mW
     - 126.1 mW
   * - Pins over a slew limit at ss
     - 0
     - 287
     - 118
     - 2
   * - Cells added, removed, moved
     -
     - 364, 0, 0
     - 170, 0, 0
     - 198, 0, 0
   * - Nets rerouted
     -
     - 3,777
     - 1,627
     - 1,475

Failed or unchecked
-------------------

- The third and fourth release runs (commits ``59f5b0e`` and ``edbcac8``) did not reach sign-off: the ECO stage stopped on 19 router violations in the first and did not clear 17 nets in the second. Release 1.3 was the second release run's layout until the fifth release run; it is now the fifth's (commit ``0e8ff8f``).
- Attempt 12's stage was never run from a fresh clone; it was judged in a build folder of the session by sign-off's electrical, goals, frozen, slack, antenna and routing checks (22 slews over at ss, 5 at tt, 2 loads; 1,434 rerouted nets; the rest passing). Attempt 14 was judged so in a trial build first, and then by the fifth release run, which gave the same final DEF and netlist byte for byte. Attempt 15 ran from a fresh clone but was judged only by those six checks.
- Attempt 13's 10 slews came with the other order of the two multiplexers of bit 5 of x, which ``make`` no longer builds.
- Sign-off of ECO 1 is open on slews over the limit (2 pins at ss, 1.044 and 1.007 ns, on nets of frozen drivers; 118 at ss, 7 at tt and 3 loads in the second release run) and on the goal ``nets_rerouted`` (1,475); both stand in ``signoff/pending`` with their causes. Setup and hold hold at every corner, and every other check passes.
- The project's SRAM input slew script failed on the second release layout (``csb1`` of the correction table at 0.608 ns against 0.5 ns, a frozen net that the ECO's routing moved) and passes on the fifth's (0.424 ns worst); its pending row was removed.
- The router's per-net length bound was tried only in a scratch session on two nets, where it changed nothing; the stage does not use it.
- Layer RC and stage margins were not run on the ECO layout: they compare the stages from placement to routing, which an ECO build does not have. Global-route overflow was not measured again; the ECO routes incrementally on the frozen global routes.
- The frozen run was made at ``b296b3e``, the ECO's first release run at ``f80ee77``, its second at ``e738368`` and its fifth at ``0e8ff8f``; later commits change pending rows, documents and records, and take back attempt 15, so that every file that the ECO build reads is as at ``0e8ff8f``. The frozen design's build in the fifth run's clone gave the same DEF and netlist, byte for byte, as the frozen build of 2026-12-21 in the project's own build folder.
- Attempt 16 ran in the project's build folder, not a fresh clone, and was judged on its stage's log and the final stage's slew report alone, not by sign-off.
- Attempts 3 to 8 carried the corner placement of the hold logic, so their figures (and the conclusions drawn from attempt 8) mix its effect with that of the crowded rows.
- The held-wire attempts ran outside the make flow, from a copy of the stage script; only their logs' figures are given here.
- The stage's own chain check was seen to fail once, when the walk along the chain followed buffers only and counted 582 registers on chain 6 instead of 1,143. ``make eco1-frozen-bench``, which passes only when the run of the change fails on the frozen RTL, was not tried on a bad input.
- The bench's new frame kills the enable-inverted form of the keep mutant, which sign-off does not draw; sign-off's own keep mutant is equivalent at the ports, as before.
