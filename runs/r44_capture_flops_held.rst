Run r44: SRAM read capture flops held at their pins
===================================================

Run r42 missed sign-off on one pin, ``u_sb1.u_macro/A_DOUT[42]`` at
64.48 fF against 64 fF, because global placement put its capture flop
267 um away. Moving the flops after routing broke the clock tree (run r43).
Run r44 held every capture flop at its pin before global placement and ran
the flow again from there, with the same synthesis and floorplan as r42
(RTL at 8df5278), at 14 threads. It was stopped in the first round of the
post-route repair, so there is no GDS and no sign-off run.

What changed
------------

``flow/capture_place.tcl`` (hook before global placement) puts each
capture flop in the channel facing its pin, in the two rows nearest the
macro's halo, alternating rows because the pins stand 11.24 um apart and
the flop is 16.8 um wide. The flops are held (FIRM) through global
placement, and ``flow/capture_release.tcl`` releases them before resizing.
The floorplan check now judges that every SRAM data output drives one
flop's D alone, near its pin; on r42's placed database it fails on 249
outputs, and its self-test moves one flop away along its channel.

.. code-block:: text

   capture: 512 capture flops placed at their SRAM pins and held, farthest 19.8 um
   capture_release: 512 capture flops released
   check: 512 SRAM data outputs, each capture flop at most 45.7 um from its pin   (placed)

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r42
     - r44
   * - placement, setup repair (estimates)
     - +0.02 ns
     - +0.02 ns
   * - after the tree and its repair (estimates)
     - 0.00 ns
     - -0.30 ns, TNS -0.97 ns, "unable to repair all setup violations"
   * - route stage, router's markers after its four passes
     - 427
     - 341
   * - first post-route round, before repair (extracted)
     - setup -0.775 ns, hold -0.053 ns, TNS -7.495 ns
     - setup -1.316 ns, hold -0.066 ns, TNS -11.202 ns
   * - first round, after its setup repair (estimates)
     - \-
     - -0.647 ns on 8 endpoints
   * - first round's detailed routing, markers
     - 0 after its passes
     - 43 after ten passes, then 73, 104 and 135 after the three antenna
       repairs, over WB1

Every failing endpoint is a register of the FFT's butterfly fed from the
work buffer. The worst path, from the first round's extracted database
before repair:

.. code-block:: text

   3.507  u_wb1.rdata[10]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)     clock arrival
   0.988  u_wb1.rdata[10]$_DFF_PN0_/Q   161 fF, slew 0.831
   1.145  place14731/X (sg13g2_buf_1)   270 fF, slew 1.390
   ...    u_fft.u_butterfly.operand_i_inverse[16]$_DFFE_PN1P_/D
   2.315  capture clock arrival, slack -1.316 ns

Placed, the work buffer's capture flops stand at x 17 to 779 um and y 699
to 824 um, and the butterfly's operand registers at x 1045 to 1335 um and
y 265 to 476 um, so each read crosses about 1.5 mm behind the capture
flop's own output, which is the weakest driver on the path. In r42
placement had pulled the flops toward the butterfly, so that the SRAM
output drove part of that distance, which its read path has time for. The
clock arrival at the flops at the macro edge was also late before the trim
(3.507 ns against 2.315 ns).

The first post-route round stopped once in setup repair:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Buffer removal merges two nets' global routes, and it met a buffer pin
that no segment of the incremental route reached. Setup repair after
routing now runs without buffer removal (``flow/eco.tcl``), and the round
was started again.

Its detailed routing then stalled. The markers are shorts over WB1
(x 224 to 310 um, y 842 to 952 um) on Metal4, Metal5 and TopMetal1, between
``clock_tap_5_net``, ``enable_buffer_771_net``, ``u_fft.wait_valid`` and
the supplies and macro obstructions:

.. code-block:: text

   violation type: Short
     srcs: net:VSS net:enable_buffer_771_net
     bbox = (301.3800, 856.6550) - (301.5450, 856.9450) on Layer Metal4
   violation type: Short
     srcs: net:clock_tap_5_net net:enable_buffer_771_net
     bbox = (309.1400, 873.1800) - (310.7800, 918.9400) on Layer TopMetal1

After 2 h 30 min in the first of three rounds the run was stopped, since
it was not converging and its timing was further from closure than r42's.

Trunk current
-------------

``scripts/trunk_current.py`` on r44's route-stage database and the first
round's extracted parasitics: 47 trunk nets in 47 routed parts, worst
``clock_rib_3_up_0_net`` with 0.280 pF, 0.043 mA on Metal1 against
0.160 mA (27% of the limit).

Conclusion
----------

A capture flop held at its pin moves the whole wire to the logic behind
the flop and crowds the macro edges. The next run (r45) lets global
placement place the flops and then brings any flop farther than 150 um
back along the line to its pin (``flow/capture_reach.tcl``), so that the
SRAM output still drives part of the way while its wire stays well under
the pin's limit (r42 read about 0.24 fF a um on that pin). Holding at the
pins remains available with ``CAPTURE_REACH_UM=0``.

.. image:: r44_routed.png
   :width: 480
