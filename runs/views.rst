Hand-off views
==============

The trace renderer goes to chip integration as a hard block, and ``make views`` writes its views from the signed-off layout (``final.odb`` and ``final.def`` of the layout whose sign-off is recorded in "Sign-off with the limits stage").
Every view follows that layout through make, and ``build/views`` holds the set with a manifest of checksums.
The layout folder keeps the names that other steps read.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views``
     - Written by
   * - Layout
     - ``final.gds``
     - KLayout merge of the final DEF with the kit's cells and SRAMs
   * - Abstract
     - ``trace_renderer.lef``
     - ``flow/views/abstract.tcl``, the router's abstract with its obstructions cut back to li1 to met4
   * - Netlist
     - ``final.v``
     - the final stage, scan chains stitched, physical cells left out
   * - Parasitics
     - ``trace_renderer_<corner>.spef``
     - ``scripts/extract_rc.tcl`` in OpenROAD, rules max, nom and min for ss, tt and ff
   * - Timing models
     - ``trace_renderer_<corner>.lib``
     - ``flow/views/model.tcl``, one session for each corner
   * - Constraints
     - ``trace_renderer_<mode>_<corner>.sdc``
     - ``flow/views/constraints.tcl`` in OpenROAD, modes func and shift

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.
``make views-check`` reads the views back and writes its logs to ``build/views/check``.
It is a record for this note and does not run in CI.

Abstract
--------

The router's abstract obstructed the whole block on nwell, pwell, li1 and met1 to met5.
Met5 is shared with the chip, which runs its grid and wires between the block's straps, so the abstract now keeps its obstructions on li1 to met4 alone.
Read back with the kit's technology LEF alone, it gives:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Count
   * - Segment stream (``s_axis_*``)
     - west
     - met3
     - 75
   * - Stripe stream (``m_axis_*``)
     - east
     - met3
     - 73
   * - Clocks, resets, ring and test
     - south
     - met2
     - 42
   * - ``VPWR``, ``VGND``
     - across the block
     - met5
     - 54 straps each

The outline is 2365.26 by 1481.96 um, and the obstructions lie on li1, met1, met2, met3 and met4.
The router's own abstract fails the same read-back with three faults (obstructions on nwell, pwell and met5).

Parasitics
----------

The final stage keeps the router's own extraction as ``final_<corner>.spef`` for its reports, since it read up to 18% less wire capacitance than OpenROAD's on the nets that sign-off judged.
The views step writes ``trace_renderer_<corner>.spef`` from OpenROAD's extraction at all three corners.
Each of the three files equals the SPEF that sign-off extracted for the same layout, apart from the date line.

Constraints
-----------

The source constraints pick the mode from ``SIGNOFF_MODE`` and source sign-off's procedure file for ``at_mean_arrival``, which sets each port budget against the register nearest the mean clock arrival.
The views step reads them as sign-off does, in an OpenROAD session with one corner, and writes the result with ``write_sdc``, so every budget is a number and the reference register is named.
Sign-off's sessions take another register at each corner, so there is one file for each mode and corner.

We first wrote one file for each mode from a session with all three corners in the router.
That picked ``u_setup.s10_cap_hi[12]`` as the core reference, against sign-off's ``g_engine[0].u_engine.mask_hi_sample[5]`` at ss and ``u_setup.s1_radicand[24]`` at ff.
Most port slacks then moved by 4 ps, but three moved by up to 51 ps, because clock reconvergence pessimism follows the place of the reference register in the tree:

.. code-block:: text

   constraints func.ss_100C_1v60 hold: 158 ports, worst difference 51.0 ps
     s_axis_tready                1.685     1.736    +51.0 ps
     m_axis_tuser[4]              2.205     2.170    -34.7 ps

The router's copy of the arrival procedure also picked other registers than OpenROAD's at a single corner, so the views step runs these sessions in OpenROAD.
Read back in a plain session, which sources nothing, each file gives the port slacks of the source constraints within 1 ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Ports (setup, hold)
     - Worst difference
   * - func, ss_100C_1v60
     - 179, 177
     - 0.0 ps
   * - func, ff_n40C_1v95
     - 179, 177
     - 0.0 ps
   * - shift, ss_100C_1v60
     - 106, 104
     - 0.0 ps
   * - shift, ff_n40C_1v95
     - 106, 104
     - 0.0 ps

Timing models
-------------

Each corner's model is written in a session with that corner alone, from its own SPEF and the functional constraints without ``set_driving_cell``, with propagated clocks.
The checks at the input ports hold the clock insertion and the block's derates, and the clock-to-output arcs hold the insertion but no derate, so they take the chip's global derate as any cell does.
The SRAMs' own 10% derates reach the model only through the checks.

The read-back times each model alone in a wrapper and the flat block on its extracted wires, with the same constraints less driving cells and reference registers.
The wrapper keeps the global derates and leaves out the SRAMs' own.
Each port's setup and hold slack must agree within 20 ps or 2%, whichever is larger.
Before the wrapper kept the global derates, every output was 135 to 275 ps better in the model than flat.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup difference, data ports
     - Worst hold difference, data ports
     - Reset ports (setup)
   * - ss_100C_1v60
     - -5.3 ps (``m_axis_tdata[38]``)
     - -4.2 ps (``m_axis_tdata[30]``)
     - +1251 ps (``rst_n``), +1741 ps (``ring_rst_n``)
   * - ff_n40C_1v95
     - -2.5 ps (``m_axis_tdata[46]``)
     - -1.5 ps (``m_axis_tdata[5]``)
     - +491 ps (``rst_n``), +632 ps (``ring_rst_n``)

Input ports agree within 0.1 ps at both corners, and the outputs are at most 5.3 ps worse in the model.
The comparison fails on the two reset ports.
Their wires are bounded by ``set_max_delay -ignore_clock_latency``, while the model's recovery arcs count from the clock port and hold the insertion, so the model reads the bound better by about the clock insertion of the reset synchronizers.
The chip must time the reset bound on the netlist and SPEF, or add the insertion to its own bound.

Run times
---------

With four threads a session and three jobs, ``make views`` took 1 min 51 s from a signed-off layout, and ``make views-check`` 2 min 8 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Time for each
   * - Extraction (three corners)
     - 48 s
   * - Constraints in OpenROAD (six files)
     - 46 to 50 s
   * - Timing model (three corners)
     - 5 s
   * - Abstract
     - under 1 s
   * - GDS merge
     - about 1 min
   * - Port slacks, OpenROAD from DEF / router from database
     - 34 to 52 s / 3 s

Open items
----------

- The timing models are written for the functional mode only. The scan ports have no arcs in them, and shift timing at the chip needs the netlist with the shift constraints.
- The model comparison fails on ``rst_n`` and ``ring_rst_n``, as above.
- The SRAMs have a typical view only, so every model and port slack here is an estimate for the SRAM paths.
- The tt corner's model and constraints were written but not read back against the flat block.
- The final stage was not rerun for this note. Its script lost only hand-off lines (the old model branch, the abstract and a flow-mode SDC), and the layout's stage inputs were brought up to date by hand so that the signed-off database stood.

Release layout
--------------

``make views`` and ``make views-check`` ran again on the release layout of commit ``a5a9fee``, in the fresh clone of its sign-off run, after the constraints began to name each corner's own neighbour offset.
The manifest holds the views of ``final.odb`` with md5 ``6828d636``.

.. list-table::
   :header-rows: 1

   * - Check
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Hand-off SDC against the source, func and shift
     - 0.0 ps, PASS
     - 0.0 ps, PASS
   * - Model against the flat design, hold on every port
     - 5.0 ps at worst (166 ports)
     - 1.8 ps at worst
   * - Model against the flat design, setup, ports other than the resets
     - 5.8 ps at worst (``m_axis_tdata[29]``)
     - 2.3 ps at worst (``m_axis_tdata[35]``)
   * - Model against the flat design, ``rst_n`` and ``ring_rst_n``
     - +1252 and +1648 ps, FAIL
     - +493 and +615 ps, FAIL
   * - Abstract with the technology LEF alone
     - 190 signal pins, 2359.74 by 1479.24 um, obstructions li1 to met4, PASS
     -

The two reset ports fail as before, because their bound is a ``set_max_delay -ignore_clock_latency``, which a Liberty recovery arc cannot express; the chip must time that bound on the netlist and SPEF.
The check stays failing and ``make views-check`` ends with an error, which is a known limit of the views and is listed in the integration notes.
The tt views were built but not read back.
The slacks of this comparison are read against the clock edge without the reference register of the port budgets (the model cannot carry it), so they are not sign-off's; ``m_axis_tdata[29]`` reads -0.074 ns there and at least +0.30 ns in sign-off, whose worst setup slack is that.

Release 1.2 layout
------------------

``make views`` ran inside ``make signoff-record`` in the fresh clone of commit ``f9ad429`` (run record "Release 1.2", section Release run), and ``make -k views-check`` ran afterwards in the same clone.
The manifest holds the views of ``final.odb`` with md5 ``eb7b3c23``.
Each corner's timing model is written in a session of its own, from the functional constraints without ``set_driving_cell``.

.. list-table::
   :header-rows: 1

   * - Check
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Hand-off SDC against the source, func and shift
     - 0.0 ps, PASS
     - 0.0 ps, PASS
   * - Model against the flat design, hold on every port
     - 4.5 ps at worst (166 ports)
     - 1.5 ps at worst
   * - Model against the flat design, setup, ports other than the resets
     - 11.1 ps at worst (``m_axis_tuser[1]``)
     - 2.5 ps at worst (``m_axis_tuser[1]``)
   * - Model against the flat design, ``rst_n`` and ``ring_rst_n``
     - +1534 and +1929 ps, FAIL
     - +583 and +704 ps, FAIL
   * - Abstract with the technology LEF alone
     - 190 signal pins, 2378.60 by 1488.12 um, obstructions li1 to met4, PASS
     -

The reset ports fail for the same reason as on release 1.0's layout, and ``make views-check`` ends with an error; all other comparisons lie within the check's 20 ps or 2%.
The largest setup difference on the other ports is twice release 1.1's (6 ps) and was not traced.
The tt views were built but not read back.

ECO 1 layout
------------

``make ECO=eco1 views`` built the ECO's views in the release runs' clone (``build/eco1/views``), and ``make -k ECO=eco1 views-check`` read them back, in 3 minutes, on the first release layout (``f80ee77``) and again on the second (``e738368``), with the same result:

- The abstract alone with the kit's technology LEF: pins 42 on the south edge (met2), 73 east and 75 west (met3), 54 met5 straps for each supply, 2378.60 by 1488.12 um, as in release 1.2.
- The standalone SDCs against the source constraints: 0.0 ps of difference on every port, in both modes at ss and ff.
- The timing models against the flat block: setup within 11.1 ps at ss and 2.5 ps at ff on every port but ``rst_n`` and ``ring_rst_n``, hold within 4.5 and 1.5 ps; the two reset ports differ by up to 1.9 ns at ss on the second layout, since a Liberty model cannot carry their maximum-delay bound, so the target exits non-zero as for release 1.2.
