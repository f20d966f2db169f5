=====================================
Clock tree trial with four lanes
=====================================

One clock tree was built on the third four-lane placement (see the placement trial record) with
the tree settings that ``flow/cts.tcl`` then had. It ran 330 s and showed that the tree needs
its own design before routing.

What was seen
=============

``clock_tree_synthesis -macro_clustering_size 1`` deleted the ``core_clk`` port, and the next
read of the SDC failed. The flag was removed, and the stage now stops if a clock port is missing
after the tree.

The ``core_clk`` registers were clocked far apart::

    221.82  536.08 latency
            314.26 skew

With that spread, 12,074 endpoints missed hold, the repair inserted 15,247 hold buffers and
stopped at its buffer cap (RSZ-0064) with 37.6 ps of hold still missing on scan inputs. Setup
was +7.5 ps with propagated clocks.

Next
====

The tree gets the clock wire resistance of M5, a larger tree buffer, the SRAM clock pins moved
onto the register tree after it is built, and the SDC read again once the tree exists. This is
the first work of the full pass to layout.
