r41: registers on a gateless tap trimmed by their own net
=========================================================

This run repeated r40's repair on r38's routed database with one change to
the trim (branch commit ``a4867a9``, not in the flow): the registers below
a tap through pads alone are grouped by their own clock net, so that the
second round reaches the registers that the first round had padded.

The second round's trim read:

.. code-block:: text

   clock trim: round 0, flops from 1.740 to 2.618 ns, target 2.222 ns
   clock trim: round 2, groups, 330 pads removed, 514 added
   clock trim: round 5, flops from 1.867 to 2.492 ns, target 2.222 ns

Routed and extracted with sign-off's slow scale, the second round's tree
read flops from 1.871 to 2.494 ns and SRAM pins from 1.952 to 2.262 ns, a
skew of 0.623 ns against r40's 0.648 ns: ``u_ctrl.lanes_start`` and
``u_ctrl.gate_lanes`` now sit with the rest. The earliest flops are now
the first registers of unit gate copies whose groups span about 0.6 ns
(``u_fft.rotated_a[11]`` at 1.871 ns below ``u_gate_fft.u_icg_copy_60``),
which the trim, centring each unit copy's group on the target, cannot
narrow.

The third round changed 11 cells, and the finish stage and views ran.
``make clock-report`` and the other own checks on the final database:

.. code-block:: text

   clock: corner slow, flops from 1.871 to 2.494 ns, SRAM pins from 1.952 to 2.264 ns
   clock: insertion delay 2.494 ns (limit 2.7), skew 0.624 ns (limit 0.6)
   clock: FAIL
   clock: corner fast, insertion delay 1.137 ns, skew 0.376 ns: PASS
   idle / full candidate sweep: 12.7% (limit 15%) met
   PSS-only acquisition / full candidate sweep: 33.8% (limit 40%) met
   PASS gate_enable, xcheck, scan_flush

Its whole sign-off run was started and stopped unfinished with the session,
so this GDS has no sign-off verdict.

What this run decided
---------------------

- The trim by net gains 0.025 ns of skew, and the own check's 0.6 ns then
  needs the trim to balance the register gates inside a unit copy's group,
  not only the groups. r40's GDS stays the adopted one.
