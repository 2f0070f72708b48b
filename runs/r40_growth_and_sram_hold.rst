Run r40: instance growth and SRAM pin hold
==========================================

This record reads run r40's final database and its whole sign-off run
again, to give the figures that the rebuilt design is measured against. No
new layout was made.

Instance growth
---------------

Synthesis gave 63,244 cells, and the final database holds 84,939
instances besides fill. The classes below were counted by instance name and
cell on ``final.odb``.

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
     - Made by
   * - synthesized logic, flops, ties and clock gates
     - about 65,000
     - synthesis, scan insertion
   * - register gate copies (``sg13g2_slgcp_1``)
     - 3,374
     - clock trunk, one copy for each group of a gate's registers
   * - enable buffers of the copies
     - 2,502
     - clock trunk
   * - unit gate copies and their drive buffers
     - 1,258
     - clock trunk
   * - trunk, rib, tap and clock tree buffers
     - 320
     - clock trunk, clock tree synthesis
   * - trim pads (``clock_trim_pad``, ``clock_sink_pad``, ``clock_tap_pad``)
     - 2,541
     - post-route clock trim
   * - placement repair buffers (``placeN``, ``fanoutN``)
     - 7,803
     - placement and its repair of slew, capacitance and fanout
   * - hold buffers (``sg13g2_dlygate4sd3_1``)
     - 1,628
     - timing repair after clock tree synthesis and routing
   * - port, rebuffer, wire and long-net buffers
     - 297
     - port buffering, timing repair, post-route drive nets
   * - antenna diodes
     - 163
     - antenna repair

Of the 1,628 hold buffers, 918 lie in chains that end at SRAM input pins.
They stand in for the SRAM clock lead, which is 0.16 ns at the slow corner
where the plan gave about 0.4 ns. A larger lead would save them, but the
skew limit of 0.6 ns covers flops and SRAM clock pins together, and the
flops alone already spread over 0.648 ns in r40, so the lead cannot grow
without missing the skew limit.

SRAM pin hold
-------------

``python3 scripts/sram_hold.py`` reads the hold slack rows that the whole
sign-off run wrote (``timing/func/CORNER/sta.tsv``), 5% OCV and extracted
parasitics included:

.. code-block:: text

   sram hold: func fast_1p32V_m40C
     A_DIN   512 pins, worst hold slack   0.061 ns at u_mb2.u_macro/A_DIN[25]
     A_ADDR   70 pins, worst hold slack   0.053 ns at u_sb1.u_macro/A_ADDR[5]
     A_BM    128 pins, worst hold slack   0.133 ns at u_wb1.u_macro/A_BM[33]
     A_MEN     8 pins, worst hold slack   0.072 ns at u_wb1.u_macro/A_MEN
     A_WEN     8 pins, worst hold slack   0.111 ns at u_mb0.u_macro/A_WEN
     A_REN     8 pins, worst hold slack   0.078 ns at u_mb0.u_macro/A_REN
   sram hold: func slow_1p08V_125C
     A_DIN   512 pins, worst hold slack   0.179 ns at u_mb3.u_macro/A_DIN[22]
     A_ADDR   70 pins, worst hold slack   0.173 ns at u_mb1.u_macro/A_ADDR[6]
     A_BM    128 pins, worst hold slack   0.303 ns at u_wb1.u_macro/A_BM[33]
     A_MEN     8 pins, worst hold slack   0.289 ns at u_wb1.u_macro/A_MEN
     A_WEN     8 pins, worst hold slack   0.421 ns at u_mb0.u_macro/A_WEN
     A_REN     8 pins, worst hold slack   0.368 ns at u_mb0.u_macro/A_REN

Every SRAM input meets hold at both corners. The fast corner sets the
margin (53 ps at an address pin), and the slow corner, where the plan put
the 1 ns write hold, has 0.18 ns left at the data pins. The plan's clock
lead therefore becomes what the tree gives (about 0.15 ns at the slow
corner), with the rest of the write hold in delay cells on the data paths.

An own STA script that read the same database and parasitics without the
sign-off run's settings gave -0.118 ns at ``u_mb3.u_macro/A_DIN[22]``; it
was dropped, and only the sign-off run's rows are quoted.
