Run 01: first synthesis at full size
====================================

``make synth`` and ``make synth-ihp`` at commit 49013c2, eight lanes, slow
corners, registers kept by name and polarity.

.. list-table::
   :header-rows: 1

   * - kit
     - cells
     - registers
     - area
   * - sky130_fd_sc_hd, ss_100C_1v60
     - 57,754
     - 25,464
     - 0.908 mm2 of cells, 4.892 mm2 with the 14 macros
   * - IHP SG13G2, slow_1p08V_125C
     - 106,581
     - 25,464
     - 4.111 mm2 with the 14 macros

The plan expected about 90,000 cells with eight lanes. ``LANES`` is already
at the top of its range, so the planned size in the specification is
corrected to the measured one rather than padded. A lane is 7,062 cells,
because its window buffer holds one window (32 entries) and every lane
shares the address walk of ``fec_iter_ctrl``.

At sky130 synthesis reported 57,754 cells, 25,464 of them registers, and
met the 10 ns clock with 0.04 ns to spare by its estimate of the layout (the
log lines are in ``tools/README.rst``).

The latest path is the outer engine's backward recursion
(``u_outer.beta[1][0]`` to ``beta[2][9]``), the add, compare and select loop
that the plan names as the main timing risk.

The IHP count is almost twice the sky130 one with the same registers, because
the IHP library maps the metrics' adders and muxes into smaller cells. That
netlist is a synthesis reference only; the port result (bit-identical output
of both netlists on the workloads) has not been run yet.
