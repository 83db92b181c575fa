SRAM clock pins on the register tree
====================================

The clock tree is built with the SRAM clock pins taken off their nets, so
that the tree builder does not balance them against the flops. The first
attempt then hung each pin straight onto the net of its tree that led the
nearby flops by at least 40 ps at the fast corner, taking the nearest such
net. For half of the banks that was the ``clk`` port net itself.

Each SRAM clock pin loads 25 fF, about fifty flop clock pins. Sixteen of them
on the trunk slowed the whole tree, and the latency at the spectral engine's
flops went from about 360 ps to over 1,100 ps. Hold then failed by 166.5 ps
on the configuration words into the window.

.. code-block:: text

   1155.2 1155.2   clock network delay (propagated)
                   u_spectral.u_window.weight[1]$_DFF_P_/CLK
   -166.5   slack (VIOLATED)

Each SRAM clock pin now gets a buffer of its own beside the pin. The buffer
starts on the leaf net of the nearest flops and climbs the tree one buffer
at a time until the pin leads those flops by 40 ps at the fast corner.

======================  =========  ==========
Six lanes, after CTS    First try  Own buffer
======================  =========  ==========
Setup WNS (ps)          -12.9      15.9
Setup TNS (ps)          -88.2      0.0
Hold WNS (ps)           -166.5     10.0
Cells                   130,482    122,192
SLVT share              10.2%      0.0%
======================  =========  ==========

With three lanes every bank leads its flops by 41 to 73 ps. The lane SRAMs
sit behind their lane's clock gate and cannot climb above it, so they lead by
only 23 to 28 ps, and the register file by 38.7 ps. Their hold into the SRAM
inputs is left to hold repair, which closed it on the estimate.

Not checked
-----------

The lead is measured on estimated wires. The fast-corner hold into the SRAMs
has not yet been judged on extracted parasitics by sign-off.
