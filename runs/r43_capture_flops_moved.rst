Run r43: SRAM output loads moved to their pins after routing
============================================================

Run r42 failed sign-off on one pin: ``u_sb1.u_macro/A_DOUT[42]`` drove
64.48 fF at the slow corner against the macro's 64 fF, because placement
put its capture flop 267 um away. Run r43 tried to fix that on r42's
repaired database with a stage after the post-route repair: every load of
an SRAM data output farther than 200 um from its pin was moved next to it,
legalized alone with every other cell locked, and its nets were routed
again.

.. code-block:: text

   capture: u_sb1.rdata\[42\]$_DFF_PN0_ at 270.8 um from u_sb1.u_macro/A_DOUT[42]
   capture: 22 capture flops farther than 200 um from their pins
   capture: 91 nets unrouted
   [INFO DRT-0199]   Number of violations = 0.

Over 100 um, 79 loads stood away from their pins, some of them buffers
that the placement repair had put after the output. The 22 farther than
200 um were moved.

The routing came out clean, but the moved flops now hang far from their
clock drivers, whose nets were routed again to the new places:

.. code-block:: text

   clock: flops from 2.210 to 2.861 ns, SRAM pins from 2.127 to 2.373 ns
   clock: latest 2.861 ns at u_wb0.rdata[50]$_DFF_PN0_/CLK
   clock: insertion delay 2.861 ns (limit 2.7), skew 0.734 ns (limit 0.6)
   clock: FAIL

r42's tree had met both (2.669 and 0.548 ns). A fix after the clock tree
moves the problem from the data pin to the clock, so the stage was taken
out of the flow. The capture flops have to be held at their pins before
global placement, so that the clock tree is built for them where they
stand, which takes a new run from placement.

The whole sign-off run on r43's GDS was stopped once these checks had
failed, with the DRC, LVS, power, IR and simulation checks not yet
reported:

.. code-block:: text

   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place16020/X 320.4 fF (at most 300)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.26443 ns, u_wb0.rdata[2]$_DFF_PN0_/Q to u_fft.u_butterfly.operand_i_inverse[16]$_DFFE_PN1P_/D; 6 of 290
                      fail hold/func/fast_1p32V_m40C: -0.006162 ns, ... to u_wb0.rdata[50]$_DFF_PN0_/SCD
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 420.52 ps (at most 150), u_wb0.rdata[50]$_DFF_PN0_/CLK; 39 of 11925 pins over

The SRAM pin passed, but the moved flops' outputs now drive the long wires
(a buffer at 320 fF), their clock pins see slow edges, and the paths from
them lose setup. r42 stays the adopted database, and the build cache was
set back to r42's repaired database.
