full-9: the clean run and the release check
===========================================

full-9 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads in a fresh clone whose ``build/`` was an empty cache folder, started at commit 8e8d766. Synthesis, the floorplan, the power grid, both placement stages, the clock stage, global routing and detailed routing were built there. The clone was moved to 3e3d870 before the ECO; the commits in between change the ECO's scripts (the rounds and the far leaf's buffer halfway, 30480cb) and documents only, so the content stamps of every earlier stage equal 3e3d870's. The ``make`` was stopped by mistake during the ECO and started again at 3e3d870, which rebuilt the ECO from detailed routing and then the final stage, the views and sign-off. The flow inputs of 3e3d870 equal those of every later commit up to the one that adds this record.

.. list-table:: Stage figures (slow corner)
   :header-rows: 1

   * - Stage
     - full-9
     - full-6 or full-8 for comparison
   * - Synthesis
     - 59,370 logic cells (110 s)
     - the same (full-6)
   * - Detailed placement: setup
     - +0.265 ns (111 s)
     - +0.265 ns (full-6)
   * - Clock stage: setup
     - +0.008 ns (722 s)
     - +0.008 ns (full-7b)
   * - Global route: setup, hold, overflow, worst port register
     - +0.022 ns, +0.075 ns, 0, +0.345 ns (1,191 s)
     - the same (full-8)
   * - Detailed route: setup extracted
     - -0.121 ns (4,451 s)
     - the same (full-8)
   * - ECO, rounds 1 to 3: setup extracted
     - -0.107, -0.032, +0.096 ns
     - the same (full-8b)

Sign-off gave **SIGNOFF PASS** (29 checks passed, not applicable: frozen, rebuilt, levels, faults, record). Its figures in runs/signoff.csv equal full-8b's: setup +0.096 ns (slow), hold +0.051 ns (fast, both modes), port skew 0.328 ns (0.356 ns in shift), clock slew at register and macro clock pins 110 ps (typical), IR drop 0.147%, power 35.67 mW on the workload, utilization 53.00%. Of the own checks, views, topmetal2, scan-shift, reset-xprop, utilization and power-ratio (idle 7.20%, half load 54.84% of 29.22 mW) passed, and clock-report failed on the same 5 clock-network pins over 150 ps at the typical corner as full-8b.

``signoff run signoff/mimo_det.toml --release`` ran on the same build in a folder of its own, once the final stage had been built, while full-9's own sign-off and checks were still running, and gave **SIGNOFF PASS** (30 checks passed, not applicable: frozen, rebuilt, levels, faults). Its record check compared the run's main figures with runs/signoff.csv as full-8b had written it and found all 17 within 2%.

.. image:: full9_final.png
   :alt: full-9, final database

The picture is the flow's picture of full-9's final database (flow/picture.tcl), reduced by scripts/png_palette.py; it is the same file, byte for byte, as full-8b's. Short excerpts of the stage figures, the ECO rounds, sign-off, ``--release``, the clock report and the power ratios of full-8, full-8b and full-9 are in full8_full9_excerpts.txt.

Not run or not updated
----------------------

- The integration notes and the specification's idle power by group were taken to full-9's figures after this run (release 1.1).
- Placement, the clock stage and both routing stages repeat full-6, full-7b and full-8 exactly at 8 threads, as the table shows; no other thread count was run.
