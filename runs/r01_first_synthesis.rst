R1: first synthesis and the tap count
=====================================

The first synthesis of each level sets ``TAPS``. Synthesis is flat Yosys with read_slang and ``ABC_AREA`` = 1, and cells are counted without the ABC buffers that the floorplan removes (``scripts/synth_cells.py`` on ``build/*/reports/.../synth_stat.txt``).

.. list-table::
   :header-rows: 1

   * - level
     - ``TAPS``
     - cells
     - ABC buffers
     - flops
   * - ``grc_range``
     - 16
     - 30,886
     - 8,422
     - 2,575
   * - ``grc_range``
     - 12
     - 25,050
     - 7,028
     - 2,254
   * - ``pecten_grc``
     - 12
     - 23,479
     - 1,319
     - 4,076

The plan expected 17,000 cells for a partition. The equalizer's eight 15 x 18 multipliers take about 21,000 of the 25,000 cells of an early count at ``TAPS`` = 16, because the kit has no full-adder cell and each partial product sum maps to several gates. Every accepted tap count is above the plan, and 12 is the nearest, so ``TAPS`` was set to 12 and the test cases were generated again.

The top's own logic is 1.7 times its plan of 14,000 cells. The weights (about 9,700 cells, 1,400 flops) and the blend (about 6,000 cells) are most of it. Both levels stay inside the size limits of the specification.

Not checked here: the count after the later RTL changes for timing, which the placed runs record.
