Integration notes
=================

The trace renderer is handed over as a flat hard block on sky130hd, with its layout, abstract, netlist, parasitics, timing models and constraints.
It takes segments from host fetch on its west edge and sends stripes to the formatter from its east edge, both on 64-bit AXI4-Stream at 75 MHz, and is configured over a byte-wide register ring at 10 MHz.
What the ports carry is specified in the interface description, and these notes give what the chip needs to place, feed, clock, test and time the block.

Figures come from the release 1.2 layout of commit ``f9ad429``, built from a fresh clone by ``make signoff-record``, from that sign-off run and from the project's own reports on that layout (run record "Release 1.2", section Release run).
Figures that rest on the SRAMs' typical-only views are marked as estimates.

Outline and pins
----------------

The block is a rectangle of 2378.6 by 1488.12 um, with its origin at the lower left corner.
Its core is 2368.54 by 1479.68 um, with its lower left corner at (5.06, 5.44), 5 um from the west, south and east edges and 3 um from the north edge, which has no pins.
Signal pins lie on the die edge, on met3 on the west and east edges and on met2 on the south edge.
The stream pins stand at the mouths of the channels that hold fetch and the drain, so that their wires inside the block stay short.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Layer
     - Count
     - Place (um)
   * - Segment stream
     - ``s_axis_*``
     - west
     - met3
     - 75
     - y 942.8 to 1051.6
   * - Stripe stream
     - ``m_axis_*``
     - east
     - met3
     - 73
     - y 438.3 to 574.3
   * - Ring, with its clock and reset
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - south
     - met2
     - 20
     - x 708.6 to 726.1
   * - Core clock
     - ``clk``
     - south
     - met2
     - 1
     - x 1189.33
   * - Core reset, scan and test
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - south
     - met2
     - 21
     - x 2.1 to 2376.6
   * - Supplies
     - ``VPWR``, ``VGND``
     - across the block
     - met5
     - 54 straps each
     - see Power

The pin counts are those of the release abstract, and the places are the pin centres in its final DEF.
Host fetch abuts the west edge, so the segment stream's budget outside the block is a short route.
The formatter sits across the die, and the stripe stream's budget outside the block must cover that route and its repeaters.

Clocks
------

``clk`` drives a tree built inside the block, from a root buffer at the pin along the south channel and up both inner vertical channels to 38 taps.
Each of the nine clock gates stays at the tap with most of its registers and is copied to every other tap that has some of them, 66 copies in all.
Host fetch and the formatter hang 3.5 ns trees off the same root, so the block's insertion is held to 3.5 ns at the slow corner and its skew to 0.6 ns.
``ring_clk`` is asynchronous to ``clk`` and has its own small tree, which only the ring ports and the handshake's synchronizers use.
``clk`` must run at its rated frequency whenever ``rst_n`` is high. To stop it, hold ``rst_n`` low.

``make clock-signoff`` measures the core clock on the parasitics that sign-off reads, which ``scripts/extract_rc.tcl`` extracts from the final DEF at each corner.
Its figures are the late arrivals of the rising edge, derates included, at all 8,869 sinks (8,851 register clock pins and the 18 SRAM clock pins).
The 75 clock gates, copies included, are left out of the skew, because each gate's clock pin lies inside the tree, ahead of the gate's own tree.

.. list-table:: Core clock at every sink
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - 2.779
     - 2.909
     - 3.034
     - 0.255
   * - tt_025C_1v80
     - 1.543
     - 1.647
     - 1.716
     - 0.173
   * - ff_n40C_1v95
     - 1.021
     - 1.111
     - 1.171
     - 0.149

At the 215 stream port registers, ``make port-timing`` gives the insertion below, with the earliest arrival under the early derate, the latest under the late derate and the mean midway.
The drain's output buffer holds two entries of the stripe stream's 72 output bits, so there are more port registers than in release 1.0.
The chip must add a delay at the block's ``clk`` pin so that these registers are clocked with the neighbours' port registers: the neighbours' latency less the mean.
We take the neighbours' port registers at 3.5 ns at ss as their latest arrival, and at 3.17 ns (3.5 x 0.95 / 1.05) as their earliest.
At tt and ff their latency is an estimate, the ss figure scaled as the block's own mean arrival scales.
A chain of the kit's clock buffers scales across corners as the block's own tree does, so one chain gives all three delays.

.. list-table:: Core clock at the stream port registers
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Neighbours' latest (ns)
     - Delay to add at ``clk`` (ns)
     - Neighbour early by at most (ns)
   * - ss_100C_1v60
     - 2.572
     - 2.788
     - 2.968
     - 3.500
     - 0.712
     - 0.757
   * - tt_025C_1v80
     - 1.443
     - 1.582
     - 1.690
     - 1.982, estimate
     - 0.400, estimate
     - 0.349
   * - ff_n40C_1v95
     - 0.960
     - 1.063
     - 1.155
     - 1.336, estimate
     - 0.273, estimate
     - 0.203

Once the chip adds that delay, a neighbour's port registers can still be clocked ahead of the block's mean by the neighbour's own skew, which the specification does not give.
The block holds its stream inputs against a neighbour that is early by up to their input hold slack against the block's reference register, the last column.
That column is the segment inputs' slack, which is less than that of ``m_axis_tready`` at every corner.
The chip must keep the neighbours' port registers within those figures.

Port budgets
------------

The constraints (``constraints/trace_renderer.sdc``) count every port budget from the block's mean clock arrival at its registers, which sign-off takes as a reference register near that mean at each corner.
Sign-off also compares the clock arrival at every port register with that mean, and the largest difference is 0.089 ns (0.064 ns in the functional mode).
Every stream and ring port is registered at the boundary, and no path runs from one port to another.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, maximum (ns)
     - Outside the block, minimum (ns)
     - Note
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast`` (in)
     - ``clk``
     - 5.3 plus the neighbour offset
     - 0
     - Fetch reads ``s_axis_tkeep`` for each beat's position in its segment
   * - ``s_axis_tready`` (out)
     - ``clk``
     - 5.3
     - minus the neighbour offset
     -
   * - ``m_axis_tready`` (in)
     - ``clk``
     - 6.7 plus the neighbour offset
     - 0
     -
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tuser`` (out)
     - ``clk``
     - 6.7
     - minus the neighbour offset
     - 20 fF of load
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - ``ring_clk``
     - 45
     - 0
     - Not timed in shift
   * - ``scan_in[7:0]`` (in), ``scan_out[7:0]`` (out)
     - ``clk``
     - 40% of the period, 20 in shift
     - 0
     - Not timed in the functional mode
   * - ``scan_in[8]`` (in), ``scan_out[8]`` (out)
     - ``ring_clk``
     - 40% of the period, 20 in shift
     - 0
     - Not timed in the functional mode
   * - ``rst_n``, ``ring_rst_n`` (in)
     - none
     - 13.333 from the pin to every first stage, clock latency ignored
     - no hold check
     - See Resets

Every input is driven by the kit's ``buf_2`` in the constraints, and every output carries 10 fF unless the table says otherwise.
Both clocks have 0.4 ns of setup and 0.05 ns of hold uncertainty, the cells and wires 5% of derate each way and the SRAMs 10%.
Every port, the clock network and every SRAM input are held to 0.5 ns of slew, and the other nets to 1.0 ns (Flow library, section Slew limits).
On the release layout's hand-off SPEF at ss, ``make port-nets`` gives the slowest edge on a port's net as 0.428 ns on an output (``m_axis_tdata[5]``, driven by a ``buf_1``) and 0.246 ns on an input (``test_mode``), against 0.447 and 0.406 ns in release 1.1.
The largest loads are 36.4 fF on an output (``scan_out[3]``, 10 fF of it the constraints' port load) and 30.8 fF that the chip's driver of ``test_mode`` sees; ``clk`` and ``ring_clk`` each present 12.5 fF at most, ``rst_n`` 5.6 fF.
In shift the stream and ring inputs are held still and their outputs are not timed.

Until the chip adds the balancing delay at ``clk``, the neighbours launch and capture later than the block.
The constraints therefore add an offset to the maximum delay of each stream input, and give each stream output a minimum delay of minus the offset, so that the block's outputs hold until the later neighbour has captured them.
The offset is the neighbours' latest arrival less the block's mean arrival under the early derate (0.95), because a hold check at an output reads the reference register at its early arrival.
No credit is taken the other way, so inputs keep a minimum delay of 0 and outputs their full maximum delay.

.. list-table:: Neighbour offset
   :header-rows: 1

   * - Corner
     - Block mean, sign-off (ns)
     - Offset from that mean (ns)
     - Offset in the constraints (ns)
   * - ss_100C_1v60
     - 2.771
     - 0.87
     - 0.86
   * - tt_025C_1v80
     - 1.569
     - 0.49, estimate
     - 0.49, estimate
   * - ff_n40C_1v95
     - 1.058
     - 0.33, estimate
     - 0.33, estimate

The constraints carry offsets that were set from the mean arrival of an earlier layout.
At tt and ff they equal the release layout's own to 0.01 ns; at ss the layout's own is 0.87 ns, 0.01 ns above the constraints' 0.86 ns, so at ss sign-off's input setup and output hold checks are 0.01 ns less strict than the neighbours need, far inside the slacks below.
The timing against the neighbours' clocks below takes their latency directly, and every stream port passes it at every corner with at least 0.284 ns (hold at ``m_axis_tdata[27]``, ff); the tightest setup is 1.868 ns at ``m_axis_tdata[63]``, ss.

Sign-off times each corner in its own session with that corner's offset.
The flow times both of its corners in one session, so it takes the ss offset for input setup and the ff offset for output hold.
``make port-timing`` also times every stream port against virtual clocks that carry the neighbours' latency, with the specification's budgets and minimum delays of 0, and fails on a negative slack, a port without a path or a missing section of a report.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low.
Each asserts at once and is released inside the block through a two-stage synchronizer of its own clock, and the core reset also reaches the ring node through a ring-domain synchronizer.
The reset wires are bounded to one core period, 13.333 ns from the pin to every first stage, so that a release reaches every synchronizer within a cycle.
The chip must meet that bound on its side as the constraints state it (see Views for the timing model).

.. list-table::
   :header-rows: 1

   * - Reset
     - While it is asserted
     - After it is released
   * - ``rst_n`` alone
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low. The pipeline, buckets, registers and counters are cleared, and the corrections are kept. The ring goes on forwarding frames, and a frame addressed to the block whose request comes while it is asserted, or within 40 cycles after, gets status 0x02
     - The block is in intake and takes segments, while the coverage sweep runs for 512 cycles and render waits for it. ``CONTROL`` is back at 64 stripes and the correction staging register is empty. The core ignores ring requests for 40 cycles
   * - ``ring_rst_n`` alone
     - The node takes no frame and sends nothing (``ring_out_valid`` low), and a frame in the node is dropped. The core and both streams carry on, and an access that the core has already seen is finished
     - The node takes frames once its synchronizer has released: a frame whose byte 0 arrives at the first rising edge of ``ring_clk`` after the release is dropped, and frames from the second edge on are served
   * - Both
     - Both of the above
     - Both of the above

A core reset cuts an open frame on the segment stream, and the interface description, section Frame cut by a core reset, says how fetch takes the rest of it.

Scan and test
-------------

Scan is full, with every flop on one of nine chains, and shifts at 20 MHz on both clocks.
No chain crosses a clock domain, and none ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flops in each
   * - 0 to 7
     - ``clk``
     - ``scan_in[7:0]`` to ``scan_out[7:0]``
     - 1,106 to 1,107
   * - 8
     - ``ring_clk``
     - ``scan_in[8]`` to ``scan_out[8]``
     - 158

The chain lengths are those of the release layout, and the scan flush passes on all nine chains of its final netlist.

- ``scan_en`` high shifts every chain and opens every clock gate through its test enable. The SRAMs' chip selects are held off while it is high, so shift never writes a macro.
- ``test_mode`` bypasses both reset synchronizers, so that scan controls reset. It must be high for the whole test and low in functional operation.
- While the chains shift, the tester holds both resets high and the stream and ring inputs still.
- After scan, the correction table must be written again, and the coverage buffers are cleared by the sweep that follows the next core reset.

Power
-----

The block's supply pins are its met5 straps, ``VPWR`` and ``VGND``, horizontal and as long as the core is wide (x 5.06 to 2373.60 um).
They cross the whole block, SRAMs included, so the chip's met5 grid joins them by continuing on the same pitch.
The SRAMs take their supplies ``vccd1`` and ``vssd1`` from the same nets.

.. list-table::
   :header-rows: 1

   * - Net
     - Width (um)
     - Pitch (um)
     - First strap centre (um)
     - Straps
   * - ``VPWR``
     - 1.6
     - 27.2
     - y 19.04, 13.6 above the core's lower edge
     - 54
   * - ``VGND``
     - 1.6
     - 27.2
     - y 32.64, halfway between the ``VPWR`` straps
     - 54

The specification holds static IR drop to 2% on each rail with every SRAM taken at 6 mW.
Sign-off feeds each net at its met5 straps and takes the power of the workload in the functional mode at tt_025C_1v80.
The chip's drop from its bumps to those straps adds to the block's, so the chip's budget for its own drop must leave the block its 2%.

.. list-table:: Power on the workload, estimate
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Clock network
     - 11.73
   * - Registers
     - 15.20
   * - Combinational cells
     - 8.72
   * - SRAMs
     - 90.25
   * - Total
     - 125.91

The SRAMs' share is what their typical-only Liberty views give (36.25 mW) and the 6 mW that sign-off adds for each of the nine.
Sign-off splits the rest by kind: 57.54 mW internal, 14.21 mW switching and 0.15 mW leakage.

.. list-table:: Static IR drop on that power, estimate
   :header-rows: 1

   * - Net
     - Drop
     - Worst at
   * - ``VPWR``
     - 0.050% (0.904 mV)
     - ``u_cov_2``
   * - ``VGND``
     - 0.050% (0.908 mV)
     - ``u_cov_0``

SRAM figures
------------

The kit gives the SRAMs a typical Liberty view only, which every corner reads, derated by 10% each way in the constraints.
These figures rest on it and are estimates:

- every slack on a path that starts or ends at an SRAM, at every corner, and the port slacks of the timing models on those paths
- the SRAMs' clock-to-data, which sets what is left of the half cycle from the falling edge to the first register
- the load limit of the SRAM outputs and the input capacitance of every SRAM pin, the clock pins included
- the SRAMs' power, and the power and IR drop above

Views
-----

``make views`` writes every view from the final layout and gathers them in ``build/views`` with a ``MANIFEST`` that gives each file's checksum, size and content, and the checksum of the database they were written from.
The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the modes ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views``
     - Content
   * - Layout
     - ``final.gds``
     - The final DEF merged with the kit's cells and SRAMs, pin shapes copied from datatype 16 to 20 so that the chip's wires meet them
   * - Abstract
     - ``trace_renderer.lef``
     - Signal pins on met2 and met3, supply straps on met5, obstructions on li1 and met1 to met4 alone, so that the chip can route met5 between the straps
   * - Netlist
     - ``final.v``
     - The final netlist with the scan chains stitched, physical cells left out
   * - Parasitics
     - ``trace_renderer_<corner>.spef``
     - OpenROAD's extraction with the kit's rules (max, nom and min for ss, tt and ff) and the set-up's cut resistances, the same that sign-off reads
   * - Timing models
     - ``trace_renderer_<corner>.lib``
     - One for each corner, from that corner's SPEF and the functional constraints without driving cells, with propagated clocks. The checks at the inputs hold the clock insertion and the block's derates, and the clock-to-output arcs hold the insertion and take the chip's derate as any cell does
   * - Constraints
     - ``trace_renderer_<mode>_<corner>.sdc``
     - The source constraints read in one mode at one corner on the final layout and written out whole, so that each file stands alone, sources nothing and holds its budgets as numbers against that corner's reference register, with that corner's neighbour offset
   * - Manifest
     - ``MANIFEST``
     -

``make views-check`` reads the abstract back with the kit's technology LEF alone, the constraints of both modes at ss and ff against the source constraints, and the models of ss and ff against the flat block, port by port.
The run record "Hand-off views" gives its results.

The views have these known limits:

- The timing models hold the reset ports' recovery arcs from the clock port with the clock insertion, while the constraints bound the reset wires with a maximum delay that ignores clock latency. The models therefore read that bound better by about the insertion of the reset synchronizers, and the chip must time the bound on the netlist and SPEF, or add that insertion to its own bound.
- The timing models are of the functional mode alone. The scan ports have no arcs in them, and shift timing at the chip needs the netlist with the shift constraints.
- The SRAM paths of every model rest on the typical-only SRAM views and are estimates.
- The tt model and constraints are not read back against the flat block.

Open items
----------

Sign-off (the ``signoff`` command) passed all 29 of its checks that apply on the release layout.
The block misses one of the project's own targets, which the command does not measure.
It stands in the pending list with this figure:

.. list-table::
   :header-rows: 1

   * - Target
     - Release layout
     - Recorded in
   * - No global-route overflow at the specified starting utilization
     - 1,533 gcell edges over capacity (release 1.1: 1,950), and detailed routing ends with no violation
     - Run record "Release 1.2", section Overflow and layer RC

The stage margins now hold at every stage: the 95th-percentile losses of placement, clock tree and global route are 0.32, 0.60 and 0.19 ns against margins of 1.2, 1.1 and 0.6 ns (Flow library, section Stage margins).
The flow's layer RC puts every one of the 200 worst setup endpoints after global route within 0.6 ns of its extracted slack (largest 0.49 ns, mean +0.07 ns), so that target is met too.

Overflow does not change the block's timing at its ports.
The views and every timing figure in these notes come from the detailed routes and their extraction, while the overflow target judges global routing before detailed routing.
An ECO on the block must still be timed on extraction, because the flow's estimates differ from it by the losses above.

ECO 1
-----

Release 1.3 is ECO 1 (specification and interface description, sections ECO 1), made on the final layout of release 1.2 and built by ``make eco1``.
For the chip it changes only this:

- Ports, pins, pin order, outline and the met5 supply pins are those of release 1.2, and so are the places of every frozen cell and the clock tree's cells. Sign-off's frozen check holds all of these.
- Cells are added in and around fetch, in free sites where fill stood: the 113 cells of the change and the buffers and stronger cells of its repair, 200 in all. No frozen cell moves. Two of the buffers stand midway on long nets across the block, the scan hop into ``u_fetch.beat_data[17]`` and a net into ``u_dispatch._208_``; the chains keep their order and lengths.
- Chain 5 grows by the 37 new flip-flops, from 1,107 to 1,144. The other chains keep their lengths (1,106 to 1,107 on ``clk`` and 158 on ``ring_clk``), and the scan flush passes on all nine chains of ECO 1's final netlist.
- The new registers hang on existing clock leaves, so the tree gains 37 sinks and no buffer.
- ECO 1 has one open item at its sign-off, the count of rerouted nets, an ECO goal of its own (run record "Release 1.3 (ECO 1)"). No pin is over its slew, load or fanout limit at any corner in the sixth release run (the fifth had two slews over at ss, 1.044 and 1.007 ns), and every SRAM input is within its 0.5 ns (0.424 ns worst).
- Clock and ports, from the sixth release run (commit ``c30db04``) on extracted parasitics at ss: insertion 3.034 ns and skew 0.255 ns (release 1.2: 3.034 and 0.255 ns), sign-off's port skew 0.084 ns (0.089), setup slack +1.315 ns (+1.314), power on the workload 126.1 mW (125.9). The stream ports pass against the neighbours at ss, tt and ff.
