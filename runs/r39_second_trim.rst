r39: a second trim on extracted wires, pads ahead of the taps
=============================================================

This run repaired r31's routed database with r36's repair in three rounds,
the trim running in the first two (commit ``79e0060``). It also padded the
registers that hang on a tap with no gate, and legalized the scan port
buffers.

The first round's trim ran as in r36. Routed and extracted with sign-off's
slow scale, its tree read flops from 2.198 to 2.782 ns and SRAM pins from
2.170 to 2.380 ns: the registers of ``clock_tap_81`` had their pads, and
no flop lay more than 0.6 ns below the latest.

The second round's trim, on those extracted wires, did not settle. It took
pads out ahead of late taps and put 571 in after early gates, and its own
reading of the latest register rose round by round:

.. code-block:: text

   clock trim: round 0, flops from 2.198 to 2.782 ns, target 2.573 ns
   clock trim: round 3, groups, 244 pads removed, 571 added
   clock trim: round 4, flops from 2.357 to 3.002 ns, target 2.573 ns
   clock trim: round 5, flops from 2.357 to 3.050 ns, target 2.573 ns

Routed again and extracted, the flops spread from 2.003 to 3.014 ns. The
trim renames every net whose pins change, so each such net, extracted
before, is measured by its placement estimate again, and a tap whose net
loses or gains a pad moves all of its registers by the error of that
estimate. On this tree, where each tap drives up to eight unit gate
copies, the second trim made the balance worse. The run was stopped in
its third round.

What this run decided
---------------------

- With r31's tree, the second trim does not help; r40 ran it on r38's tree
  of fewer, lighter taps.
