Clock tree latency balancing
============================

The leaner splat path of commit e8b0087 gave every pipe queue slot and pair
queue slot a clock gate of its own, so ``clk_core`` now has 77 gated
branches. The tree builder builds a subtree under each gate, then pads the
shallower branches with delay buffers to match the deepest one. On the
placed database of flow run 2 that put the latest flop at 389 ps at SS
(placement parasitics, before repair), and 375.8 ps after routing. The path
to it shows nine delay buffers in a row ahead of the ungated register tree:

::

      22.0   28.4 ^ clkbuf_core_root/Y (BUFx16f_ASAP7_75t_SL)
      31.5   59.8 ^ delaybuf_45_clk_core/Y (BUFx16f_ASAP7_75t_SL)
      19.0   78.9 ^ delaybuf_46_clk_core/Y (BUFx16f_ASAP7_75t_SL)
      ...
      18.7  190.9 ^ delaybuf_52_clk_core/Y (BUFx16f_ASAP7_75t_SL)
      26.8  217.6 ^ clkbuf_regs_0_clk_core/Y (BUFx16f_ASAP7_75t_SL)

The deepest branch is the resolve gate, with 1,705 flops and a subtree of
176 ps. It has no delay buffer above it, and its flops arrive at 300 to
324 ps. Every other branch was padded past that, to means of 304 to 376 ps,
because the builder's own estimate of the resolve subtree ran up to 65 ps
above what timing gives. Its ``-delay_buffer_derate`` option (0.5 and 0)
changed nothing here. Taking each branch's delay buffers away in our
analysis, every flop outside the resolve branch could be reached by 293 ps.

The clock tree stage now does two things after the builder. The resolve gate
gets a buffer of its own, driven from the ancestor tap that puts the mean of
its flops closest to the 99th percentile of the unpadded arrivals of all
other flops (284 ps). Then the delay buffers are removed from the top down,
each one for as long as the mean arrival of the sinks below it stays at or
above that target. A first version that held the earliest sink below each
buffer to the earliest unpadded sink removed too little, because the
ungated register tree itself spreads over 60 ps.

.. list-table::
   :header-rows: 1

   * - tree (placed database of flow run 2, SS, placement parasitics)
     - latest sink
     - mean
   * - builder alone (also with ``-delay_buffer_derate`` 0.5 or 0)
     - 389.1 ps
     - 332.0 ps
   * - padding trimmed to the earliest unpadded sink
     - 379.3 ps
     - 327.3 ps
   * - resolve gate on an early tap, padding trimmed to the target mean
     - 349.0 ps
     - 300.9 ps

The last row removed 14 of the 53 delay buffers (281 ps in all) and moved the
resolve gate to ``clknet_0_clk_core_root``, which left its flops at a mean of
286 ps. The latest sink is still a flop of the ungated register tree, whose
leaves spread by about 50 ps.
