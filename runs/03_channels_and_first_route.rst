Run 03: closed channels and the first routed layout
===================================================

Commits 9332905 (flow) and aca3e7e (whole sign-off run on that layout).
Flow ``make -f tools/tools.mk NUM_CORES=8 finish``, sign-off
``signoff run signoff/kanab_fec.toml`` on a copy of the results. No scan
chains yet. Figures at ss with 5% OCV and the SRAM's typical view derated
10%, so every path through an SRAM is an estimate.

Cause
-----

The trial global route of run 02 overflowed on 12,459 gcell edges, worst
281% at (2401, 1476) um, the mouth of the channel between XB1 and XB2::

    [WARNING GRT-1285] 1298 nets must cross the edge of the area from (0.0, 0.0)
    to (2880.0, 1449.0) um, but at these settings the router counts 1035 tracks
    across it, so the route can't finish.

A count of the placed cells above that line gave 7,461 cells in the north
channels, of which 1,368 were lane registers and 3,212 repair buffers. The
placer had spread lane logic into the channels, because they counted as
free rows, and each lane cell there pulled its nets through the mouths. The
banks' own buses need only about 500 of the 1,035 tracks.

Fix
---

- ``flow/bank_registers.tcl`` finds every register on an SRAM pin's net
  (1,084 of them), places it on the channel side of that pin and keeps it
  fixed through global placement. ``flow/detail_place.tcl`` hands them to
  the legalizer.
- Soft blockages close the twelve channels to global placement. Repair and
  clock buffers may still go there.
- The band now carries all other logic, so the placement density target
  went from 0.62 to 0.70, and the die grew to 2,880 x 2,253.12 um to take
  the scan flops at 55% (``doc/floorplan.rst``).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 02 (trial)
     - run 03
   * - global route overflow, gcell edges
     - 12,459
     - 16
   * - detailed route violations
     - not routed
     - 0
   * - worst setup slack, flow report at the end
     - +0.07 ns placed
     - +0.30 ns
   * - flow time, netlist to GDS, 8 threads
     - 
     - 146 s

The whole sign-off run took 51 minutes. It passed 24 checks, among them
slack (setup +0.372 ns, hold +0.100 ns at ff), clocks (latency 3.99 ns,
skew 0.335 ns, port skew 0.076 ns), routing, antenna, grid, power
(368 mW, 162 mW of it in the SRAMs), ir (1.06%, 19 mV, an estimate),
drc and lvs (the SRAM is a black box in both). It failed these::

    FAIL  structure    fail constant_output: 16 constant outputs ... scan_out[0] ...
                       fail unread_input: 56 unread inputs ... haddr[0], haddr[1], hburst[0] ...
    FAIL  crossings    fail unlisted/func: 89 crossings with no [[crossing]] entry
    FAIL  electrical   fail slew/func/ss_100C_1v60: 200 pins over; worst
                       u_core.g_xtr_bank[4].u_bank.u_sram.u_macro/addr0[0] 0.2948 ns (at most 0.04)
    FAIL  rtl          fail sync/hresetn: the design's JSON says "sync": true, but hresetn
                       resets registers only asynchronously
                       fail registers: 10461 of 25546 registers' next states differ from the RTL
    FAIL  mutants      fail pending/all: nothing fails under the pending row kanab_fec:mutants:all
    ERROR record       runs/signoff.csv has no row for kanab_fec

What followed:

- The unread bus inputs (word addresses, size, burst, protection, lock,
  ``htrans[0]``, write-data bits without a register field), the crossings
  and the SRAM address and mask pins were listed with their reasons in
  ``signoff/kanab_fec.toml`` (commit 1a3a5b1). The SRAM pins are held to the
  constraints' 0.5 ns slew bound.
- ``hresetn`` is declared asynchronous in ``design.json``.
- Of the 10,461 registers, 10,240 were window-buffer entries that synthesis
  had built from a memory and that the comparison could not pair, and the
  rest depended on them or on a 1-based array whose stages it misaligned.
  The RTL names them plainly now (commit ca8938c), and the rtl check passes.
- The mutant row was removed, since 26 of 30 are caught on the current RTL.
- The scan ports stay constant and unread until the chains are stitched.

A second partial run on the layout of ca8938c
(``--only structure,crossings,electrical,rtl,equiv,sdc,constrained,exceptions``)
passed rtl, equiv, crossings (8 of 8), sdc and constrained, and left
structure (the scan ports) and electrical: ten pins over the 0.5 ns slew
bound at ss, eight of them SRAM ``clk1`` pins (worst 0.576 ns on CB3),
which the next run handles.
