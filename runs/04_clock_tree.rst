Run 04: the dec_clk tree
========================

Commit 01bc550. Each variant rebuilt the tree on the placed database of
run 03 (``make -f tools/tools.mk cts``) and was measured with
``flow/clock_report.tcl`` at ss on placement parasitics, then the chosen
one on the routed database with its SPEF (``make clock-check``).

Three trees were built:

1. Trees on the listed nets only (``clock_tree_synthesis -clk_nets`` with a
   trunk buffer at the band's northwest corner, the eleven gated clocks and
   ``hclk``). The builder then balanced each listed net on its own, so the
   gated lanes came out late against the free bank registers.
2. The trunk buffer with the builder free below it. The buffer sat at the
   end of a 740 um wire from the pin, driven by the port's ``buf_4``, and
   the tree grew by about 1.6 ns.
3. The builder from the pin, with the SRAM clock pins taken off before and
   hung on the leaves of the nearest bank registers after (``flow/clock_tree.tcl``,
   ``flow/post_cts.tcl``). The builder itself buffers the long wire from the
   northwest pin.

.. list-table::
   :header-rows: 1

   * - variant
     - insertion (ns)
     - skew over all sinks (ns)
     - port registers from their mean (ns)
     - result
   * - 1, listed nets
     - 7.181
     - 2.952
     - 0.230
     - fails all three
   * - 2, trunk buffer
     - 5.48 (builder's report)
     - 
     - 
     - over 4.5 ns
   * - 3, placement parasitics
     - 4.270
     - 0.349
     - 0.019
     - passes
   * - 3, routed with SPEF
     - 3.832
     - 0.340
     - 0.018
     - passes

Variant 3 stands. In the layout of ca8938c the routed figures were 3.888 ns,
0.482 ns and 0.079 ns. Its latest sinks are SRAM clock pins, and sign-off's
slew check found eight SRAM ``clk1`` pins slightly over the 0.5 ns bound
(0.518 to 0.576 ns), because the macro's port 1 clock pin sits on the far
edge from its own bank registers. The pins now join the leaf of the nearest
register of any bank, and repair aims 20% under the slew bound.

``make clock-check-bad`` disconnects one SRAM clock pin in a copy of the
routed database; the check reports
``u_core.g_chan_bank[0].u_bank.u_sram.u_macro/clk0 has no clock arrival``
and fails, as it must.
