Flow library
============

The stage scripts in ``flow/`` named this block's instances: the channel blockages of placement and the met1 regions of global route found ``u_seglist_0``, ``u_cov_0`` and the others, and the clock spine, the macro slots and the pin windows lived in the stage scripts too.
Everything block-specific moved to ``flow/trace_renderer/`` (``macros.tcl``, ``pins.tcl``, ``place_regions.tcl``, ``route_regions.tcl``, ``clock.tcl`` beside ``config.tcl``), which the stages source from the block's folder, and the session procedures of every stage moved to ``flow/session.tcl``.
A second step moved the scan chains, the scan enable port and the macro ring pattern into the block's settings, and the technology set-up now takes its SRAM list from ``design.json``.

Both steps were checked by rebuilding from the same netlist and comparing the DEF of each stage with the one before the move:

.. list-table::
   :header-rows: 1

   * - Step
     - Stages compared
     - Result
   * - Block folder (commit ``0e308c6``), netlist of ``446de25``
     - floorplan, place, cts, grt, drt, eco, limits, final
     - every DEF the same; ``final.def`` md5 ``9436970fe6d3`` before and after
   * - Scan, grid and SRAM list from the block (commit ``38242ed``)
     - floorplan, place
     - both DEFs the same (``place.def`` md5 ``45aa1fad9008``)

The second check stopped at placement, because nothing after it reads the moved settings.
Thread counts were the same on both sides of each comparison.
