P1 slice reset fanout
=====================

The first placement of ``csb_slice`` (commit abbc306, ``PENDING_DEPTH`` 16, 16,410 cells at synthesis)
missed setup on paths from the ``rst_n`` port. The slice port budget gives the top 705.6 ps of the 1,176 ps
period, and ``rst_n`` then fanned out through a buffer tree to about 4,000 flops inside the slice.

::

    705.6  705.6 v input external delay
           731.8 v input2601/Y (BUFx2_ASAP7_75t_L)
    ...
          1183.0 v u_regs.made_count[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                 -64.7   slack (VIOLATED)

The plan requires every slice input to be registered at the pin, and ``rst_n`` was the one input that was
not. The fix (f88a424) registers ``rst_n`` at the pins and drives every reset in the slice from that
register, so the reset tree has a whole cycle. The configuration request and the report credit were
registered at the pins in the same change (356ae4f).

.. list-table::
   :header-rows: 1

   * - run
     - worst setup path
     - WNS (ps)
   * - P1
     - ``rst_n`` to ``u_regs.made_count[0]``
     - -64.7
   * - P2
     - last flop of chain 0 to ``scan_out[0]``
     - +183.2
