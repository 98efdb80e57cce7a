First synthesis at 24 entries
=============================

The whole RTL was synthesized flat at the SS corner with the default
``ENTRIES`` of 24, to count cells before the entry count is fixed.

.. code-block:: text

   cells 92652
   logic cells 92343
   registers 14202
   slvt cells 6298 (6.8%)
   worst setup slack -28.3 ps

The plan estimated about 50,000 cells. The tag compare dominates: about
27,000 compare cells come from 2,592 entry comparators and 672 history
comparators. A trial synthesis of the queue core alone gave these counts:

============ ======== ========== ============
``ENTRIES``  Cells    Registers  Area (um2)
============ ======== ========== ============
16           58,950   8,099      7,415
24           87,334   12,515     10,814
32           119,456  17,699     14,647
============ ======== ========== ============

Decision: ``ENTRIES`` is set to 16, the legal value nearest to 50,000 placed
cells. The testbench's workload still reaches 4.0 dispatched and 6.0 issued
micro-ops per cycle at 16, 24 and 32 entries.
