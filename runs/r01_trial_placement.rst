r01: first placement of the full RTL
====================================

The first run took the full RTL (24 lanes) through synthesis, the designed
floorplan and placement, to find the real size of the design and the state
of its timing. Its RTL is commit ``5b4f21d``.

.. image:: r01_placed.png
   :width: 600

Size
----

Synthesis with ABC's area script gave 188,634 cells, of which 95,816 were
``sg13g2_buf_1`` from ABC's own buffering step. Without that step
(``flow/abc.script``) the netlist has 83,403 cells, 11,218 flops and 214
clock gates, and 1,232,751 um2 of standard cells. The placed design has
96,224 cells after repair added 9,208 buffers.

.. list-table:: Placed cells by unit (``scripts/count_placed.py``)
   :header-rows: 1

   * - Unit
     - Cells
     - Share
   * - lane array (24 lanes)
     - 36,010
     - 37.4%
   * - metric combiner and rotators
     - 17,529
     - 18.2%
   * - PSS correlator
     - 15,280
     - 15.9%
   * - FFT
     - 10,274
     - 10.7%
   * - capture
     - 4,587
     - 4.8%
   * - ranking
     - 3,542
     - 3.7%
   * - SRAM wrappers, control, APB and the rest
     - 9,002
     - 9.3%

A count with the hierarchy kept (``scripts/count_cells.tcl``) gave 2,500
cells for a lane with DMRS chips, 1,231 for an SSS-only lane, and 8,858 for
each drift-bin rotator. The design was about three times its planned
32,000 cells and close to the size limit of 96,000 synthesized cells.

Floorplan
---------

``flow/floorplan.py`` sized the die at 2587.68 x 1731.24 um (core 2567.52 x
1708.56 um, starting utilization 52.9%). The macros landed where the plan
puts them, and the keep-out and supply checks of the floorplan passed.

Failures
--------

Detailed placement stopped in ``flow/supply.tcl``:

.. code-block:: text

   supply: wire12912/VSS is not connected
   Error: detail_place.tcl, 42 supply: 18788 supply pins are not connected

The 9,394 buffers that repair added had no supply connections yet, because
the flow connects supplies again only at the clock tree. The check now runs
``global_connect`` first and fails only on a pin that no connection rule
reaches.

The constraint check then failed in ``shift``:

.. code-block:: text

   Warning: There are 2 unconstrained endpoints.
     u_apb.core_reset_meta$_DFF_P_/D
     u_apb.u_apb_in_reset.meta$_DFF_PN1_/D

With ``scan_mode`` high these synchronizers see the raw reset ports, which
had no input delay in ``shift``. Both resets now have one.

Timing
------

Placed timing at the slow corner, before any timing repair, was far off:

.. list-table::
   :header-rows: 1

   * - Constraints
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - ``func`` as first written
     - -14.12
     - -112,592
     - ``u_mb0.u_gate.u_icg/SCE``, from ``scan_en``
   * - flow constraints (``scan_en`` free on ``clk`` only)
     - -12.87
     - -7,523
     - ``u_fft.u_butterfly.operand_sin[5]/D``

The first figure came from ``scan_en``, which had a 12.5 ns input delay on
``pclk`` and a one-period bound into ``clk``. ``func`` now holds ``scan_en``
and ``scan_mode`` low by case analysis, as a chip does in use, and the flow
reads ``constraints/iddingsite_ssb_flow.sdc``, which frees them on ``clk``
so that scan paths still get hold repair. The second figure is a path of
63 cells through chains of ``sg13g2_buf_1`` fanout buffers, before
``repair_timing`` has sized anything. Each unit placed and repaired alone
(``scripts/unit_timing.sh``) ends between -0.1 and -0.4 ns, which leaves no
room for the block's longer wires.

Decisions
---------

* The lanes, the rotators and the PSS correlator are reworked for area with
  every result bit unchanged.
* The FFT, the combiner and ranking, the PSS correlator and the capture are
  pipelined until each unit has 1 ns of slack alone.
* ``func`` holds the scan enables by case analysis, and the flow has its own
  constraints.
