Run 07: outer rates above 1/2, closed to SIGNOFF PASS
=====================================================

Commit a61a452, RTL frozen again at c8b9b9e: punctured outer rates up to
7/8, two outer steps a cycle, formats 1 to 12 decoded (``doc/plan.rst``).
Flow from the netlist to GDS with the ECO stage on 8 threads (3 minutes),
``signoff run signoff/kanab_fec.toml --record`` (whole, about 35 minutes,
recorded in ``runs/signoff.csv``) and the project's own checks on the same
layout. Every SRAM figure rests on the typical-only model.

Size and outline
----------------

The first two-step RTL synthesized to 106,780 cells and 1.450 mm2 of
standard cells; at 2,990 x 2,340 um placement would have started at 70.0%.
Storing only the even step's metrics in the window buffer, three-stage
output chains, only the distinct two-step sums and 9-bit recursions brought
it to 88,626 cells and 1.129 mm2 (the outer engine from 83,760 to
52,489 um2 in area-only synthesis), with the loops' slack at the netlist
from +0.41 to +0.91 and +0.69 ns.

.. list-table::
   :header-rows: 1

   * - outline
     - start of placement
     - result
   * - 2,990 x 2,340 um, 80 um channels
     - 54.1%
     - clock nets of up to 2.4 mm at 0.42 to 0.50 ns of slew; dropped
   * - 2,880 x 2,413.6 um, 60 um channels
     - 54.9%
     - kept (6.95 mm2, 1.19 : 1)

Clock tree
----------

The tree's trunk from the northwest corner (2.3 mm) and a branch of the
loader and descriptor gate round XB6 (2.6 mm) stayed over the ECO stage's
limit at the flow's extraction (0.476 and 0.541 ns). The trials, in order:

.. list-table::
   :header-rows: 1

   * - fix
     - trunk slew (flow)
     - insertion
     - result
   * - none, ECO stage splitting with buf_8/buf_12 (clock nets not excluded)
     - 
     - 
     - ECO inserted signal buffers into the tree; the stage now treats
       clock nets apart
   * - limit of 1,000 um between tree cells
     - 0.46 ns
     - 
     - not kept by the builder (CTS-0945)
   * - builder's rule on every upper level (double spacing)
     - 0.476 ns
     - 4.096 ns before the ECO stage
     - kept
   * - three times the width on nets of 1,000 um or more
     - 0.549 ns
     - 
     - more capacitance than the resistance saves; dropped
   * - one clock buffer halfway
     - 0.427 ns, 0.523 ns at sign-off
     - 4.416 ns
     - electrical fails; dropped
   * - two clock buffers
     - under 0.40 ns
     - 4.603 ns
     - over 4.5 ns; dropped
   * - a pair of clock inverters at a third and two thirds
     - under 0.40 ns
     - 4.168 ns
     - kept

ECO stage on this layout::

    ECO: round 1, 63 pins over 0.40 ns
    ECO: clkbuf_0_dec_clk sky130_fd_sc_hd__clkinv_16 is the largest,
         eco_split_1_121389_1, eco_split_1_121389_2 split net clknet_0_dec_clk (0.476 ns)
    ECO: round 2, 0 pins over 0.40 ns

Whole run
---------

``SIGNOFF PASS kanab_fec: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 61a416a (rate 1/2 RTL)
     - a61a452
   * - setup slack, ss
     - +0.552 ns
     - +0.036 ns
   * - hold slack, ff
     - +0.123 ns
     - +0.104 ns
   * - worst slew at ss
     - 0.336 ns
     - 0.429 ns (an SRAM address pin)
   * - clock latency, skew, port skew
     - 3.95, 0.241, 0.105 ns
     - 4.11, 0.388, 0.177 ns
   * - clock slew at tt
     - 124 ps
     - 120 ps
   * - power, of it SRAMs
     - 387.7 mW, 161.7 mW
     - 414.4 mW, 145.1 mW
   * - static IR drop
     - 1.07%
     - 1.01% (18.2 mV)
   * - bench_frame_cycles (format 11 since the change)
     - 40,885
     - 39,189
   * - coverage, mutants (control)
     - 100%, 26 of 30 (17 of 20)
     - 100%, 27 of 30 (16 of 20)
   * - cells synthesized, placed
     - 57,813, 91,824
     - 88,612, 134,606
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The setup margin is thin. The worst path runs from lane 1's window buffer
read register into the odd-step sums of the backward pass
(``u_buffer.read_data[11]`` to ``u_outer.b2_sum[17][6]``). The power
figure counts the SRAMs' Liberty power (61.1 mW at this workload) and the
specification's 6 mW for each of the 14 SRAMs (84 mW), as in run 06.

Own checks on the same layout, all passing: ``make clock-check``
(insertion 4.168 ns, skew 0.448 ns, port registers within 0.177 ns of their
mean against 0.2 ns), ``make check-floorplan`` (54.9%, 16 chains of 217 to
1,689 flops), ``make scan-shift``, ``make reset-x`` and ``make port-result``
(12 of 12 runs, 37,552 identical words of the IHP and sky130 netlists).

The equivalence check of the final netlist (``make equivalence``) ended
without an answer (exit 2) three times. It found no relation between the
registers and proposed to name the resets (the log lines are in
``tools/README.rst``):

- as committed before, after 11 minutes; the diagnosis names 29 registers of
  the packer's format pattern without a partner, which no port reads;
- with both resets named and held for four cycles, at the 1,200 s budget;
- with that and registers that no reset sets chosen after the reset, at the
  same budget.

The rate 1/2 netlist at 61a416a was proved in about 50 s. Sign-off's own
equiv check passes on this netlist (``equiv 6 of 6``). The row stands in
``signoff/pending``, and CI shows the step as open.

Not checked
-----------

Metal density and fill are not checked by the DRC run. The SRAM is a black
box in DRC and LVS.
