====
Runs
====

Each row is one flow run that decided something; its record is named beside
it. Setup WNS and TNS are at the slow corner and hold at the fast one, each
with one corner loaded, on estimated wires up to the clock tree, on global
routes at global routing and on extracted wires after detailed routing.
Overflow counts global-route markers against the cut capacity, and the DRC
count is the router's. Area is the core.

.. list-table::
   :header-rows: 1
   :widths: 12 9 14 9 9 9 9 9 10 20

   * - level
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm²)
     - record
   * - hcfar_det
     - b1f0686
     - global route, fpR, four tiles side by side, 1.6:1
     - -0.61
     - -10.3
     - +0.03
     - 2,158
     -
     - 7.47
     - 2026-12-22-floorplan
   * - hcfar_det
     - b1f0686
     - global route, fpA, tiles in west and east columns
     - -4.64
     - -360
     - -0.35
     - 13,908
     -
     - 7.23
     - 2026-12-22-floorplan
   * - hcfar_det
     - b1f0686
     - global route, fpB, tiles two by two mirrored
     - -0.87
     - -53.2
     - 0.00
     - 3,493
     -
     - 7.23
     - 2026-12-22-floorplan
   * - hcfar_det
     - b1f0686
     - global route, fpB2, tiles two by two, east column
     - -0.85
     - -43.1
     - -0.06
     - 1,966
     -
     - 7.23
     - 2026-12-22-floorplan
   * - hcfar_det
     - b1f0686
     - global route, fpB3, fpB2 mirrored, channels at 50%
     - -3.04
     - -371
     - -0.49
     - 14,592
     -
     - 7.23
     - 2026-12-22-floorplan
   * - hcfar_det
     - b1f0686
     - global route, fpB4, fpB2 mirrored
     - -1.84
     - -73.4
     - -0.20
     - 883
     -
     - 7.23
     - 2026-12-22-floorplan
   * - hcfar_det
     - b1f0686
     - global route, fpB5, fpB2 with the clock pin in the middle
     - -1.18
     - -40.3
     - -0.06
     - 1,433
     -
     - 7.23
     - 2026-12-22-floorplan
   * - hcfar_det
     - b1f0686
     - global route, fpB6, fpB5 with channels at 30%
     - -3.45
     - -357
     - -0.33
     - 16,597
     -
     - 7.23
     - 2026-12-22-floorplan
   * - hcfar_det
     - b1f0686
     - global route, fpB7, fpB5 with a 150 um southern pin channel
     - -0.97
     - -32.4
     - -0.08
     - 212
     -
     - 7.23
     - 2026-12-22-floorplan
   * - hcfar_det
     - b1f0686
     - global route, fpB8, fpB7 with the grid mends out whole
     - -1.15
     - -31.5
     - +0.02
     - 204
     -
     - 7.23
     - 2026-12-22-floorplan
   * - hcfar_det
     - b1f0686
     - global route, fpB9, fpB8 with port registers in a south band
     - -0.81
     - -8.6
     - +0.02
     - 445
     -
     - 7.23
     - 2026-12-22-floorplan
   * - hcfar_det
     - b1f0686
     - global route, fpB10, fpB9 with the column 60 um in
     - -0.57
     - -23.9
     - -0.31
     - 348
     -
     - 7.23
     - 2026-12-22-floorplan
   * - hcfar_det
     - b1f0686
     - after the ECO, fpB8's floorplan (fpB11)
     - +0.016
     - 0
     - +0.069
     - 204
     - 0
     - 7.23
     - 2026-12-22-floorplan
   * - hcfar_det
     - b1f0686
     - global route, fpC, fpB8 with the column 260 um up
     - -0.71
     - -22.6
     - +0.02
     - 208
     -
     - 7.23
     - 2026-12-22-floorplan
   * - hcfar_det
     - b1f0686
     - after the ECO, fpC (the released floorplan)
     - +0.090
     - 0
     - +0.059
     - 208
     - 0
     - 7.23
     - 2026-12-22-floorplan
   * - hcfar_det
     - b1f0686
     - after the ECO with the port margin (412a5cb)
     - +0.060
     - 0
     - +0.059
     - 208
     - 0
     - 7.23
     - 2026-12-22-port-paths
   * - hcfar_det
     - b1f0686
     - after the ECO, every chain north to south (dropped)
     - -0.123
     - -3.03
     - +0.070
     - 213
     - 0
     - 7.23
     - 2026-12-22-port-paths
   * - hcfar
     - b1f0686
     - after the ECO, DET's clock feed at size 16 (49ff5a8)
     - +0.198
     - 0
     - +0.069
     - 0
     - 0
     - 7.58
     - 2026-12-22-port-paths
   * - hcfar_det
     - 6441009
     - clock tree
     - +0.08
     - 0
     - +0.08
     -
     -
     - 7.25
     - 2026-12-21-det-sram-clock-branch
   * - hcfar_det
     - 6441009
     - global route
     - -2.56
     - -83.7
     - -0.59
     - 7,314
     -
     - 7.25
     - 2026-12-21-det-global-route
   * - hcfar_det
     - 6441009
     - global route
     - -3.18
     - -57.9
     - -0.13
     - 3,179
     -
     - 7.25
     - 2026-12-21-det-global-route
   * - hcfar_det
     - 6441009
     - global route
     - -1.06
     - -7.0
     - -0.05
     - 1,002
     -
     - 7.25
     - 2026-12-21-det-global-route
   * - hcfar_det
     - 6441009
     - global route
     - -0.19
     - -0.5
     - -0.02
     - 474
     -
     - 7.25
     - 2026-12-21-det-global-route
   * - hcfar_det
     - 6441009
     - detailed route
     - +0.42
     - 0
     - +0.04
     - 205
     - 4,344
     - 7.25
     - 2026-12-21-det-first-route
   * - hcfar_det
     - 6441009
     - detailed route
     - -0.55
     - -33.4
     - -1.29
     - 226
     - 3,552
     - 7.25
     - 2026-12-21-det-first-route
   * - hcfar_det
     - 6441009
     - detailed route
     - +0.56
     - 0
     - +0.03
     - 264
     - 384
     - 7.25
     - 2026-12-21-det-first-route
   * - hcfar_det
     - 150ff11
     - detailed route
     - +0.35
     - 0
     - +0.03
     - 78
     - 0
     - 7.23
     - 2026-12-21-det-first-route
   * - hcfar_det
     - 22908d2
     - detailed route
     - +0.31
     - 0
     - +0.07
     - 60
     - 0
     - 7.23
     - 2026-12-21-det-first-route
   * - hcfar
     - 22908d2
     - global route
     - -0.91
     - -19.6
     - -0.30
     - 1,941
     -
     - 7.54
     - 2026-12-21-top-route
   * - hcfar
     - 22908d2
     - detailed route
     - -0.92
     - -17.8
     - +0.12
     - 432
     - 0
     - 7.54
     - 2026-12-21-top-route
   * - hcfar_det
     - 22908d2
     - detailed route
     - +0.54
     - 0
     - +0.08
     - 51
     - 0
     - 7.23
     - 2026-12-21-det-sram-clock-branch
   * - hcfar
     - 22908d2
     - detailed route
     - -0.82
     - -11.8
     - +0.11
     - 399
     - 0
     - 7.54
     - 2026-12-21-top-route
   * - hcfar_det
     - 22908d2
     - sign-off, whole (layout of 15:00)
     - slack passes
     - 0
     - passes
     - 51
     - 0
     - 7.23
     - 2026-12-21-first-signoff
   * - hcfar
     - 22908d2
     - sign-off, decks left out (ecc4386)
     - -0.82
     - -15.95
     - +0.12
     - 399
     - 0
     - 7.98
     - 2026-12-21-first-signoff
   * - hcfar_det
     - 22908d2
     - detailed route, pin budgets, 1.83:1
     - +0.226
     - 0
     - +0.003
     - 51
     - 0
     - 7.25
     - 2026-12-21-second-pass
   * - hcfar_det
     - 22908d2
     - after the ECO, 1.5:1 (a0d11bf and later)
     - +0.107
     - 0
     - +0.076
     - 29
     - 0
     - 9.01
     - 2026-12-21-second-pass
   * - hcfar_det
     - 22908d2
     - sign-off, whole: PASS
     - +0.121
     - 0
     - +0.063
     - 29
     - 0
     - 9.01
     - 2026-12-21-second-pass
   * - hcfar
     - 22908d2
     - after the ECO, 1.5:1, strip 80 um
     - +0.190
     - 0
     - +0.075
     - 0
     - 0
     - 9.39
     - 2026-12-21-second-pass
   * - hcfar_det
     - b1f0686
     - after the ECO, chains in wedges about the scan pins, reset tree
     - +0.023
     - 0
     - +0.054
     - 136
     - 0
     - 7.23
     - 2026-12-22-scan-reset
   * - hcfar_det
     - b1f0686
     - after the ECO, reset groups cut at 1,500 um (dropped)
     - -0.108
     -
     - +0.061
     -
     - 0
     - 7.23
     - 2026-12-22-scan-reset
   * - hcfar
     - b1f0686
     - after the ECO, reset tree, on the DET above
     - +0.268
     - 0
     - +0.088
     - 0
     - 0
     - 7.58
     - 2026-12-22-scan-reset
   * - hcfar_det
     - b1f0686
     - after the ECO, 69 spare clusters at 300 um (d92bd1e)
     - -0.144
     - -3.65
     - +0.070
     - 234
     - 0
     - 7.23
     - 2026-12-22-spares
   * - hcfar
     - b1f0686
     - after the ECO, 2 spare clusters in the strip (d92bd1e)
     - -0.048
     - -0.11
     - +0.043
     - 0
     - 0
     - 7.58
     - 2026-12-22-spares
   * - hcfar_det
     - b1f0686
     - release 1.2, after the ECO (fc3d56f)
     - +0.082
     - 0
     - +0.045
     - 92
     - 0
     - 7.23
     - 2026-12-22-release-1.2
   * - hcfar
     - b1f0686
     - release 1.2, after the ECO (fc3d56f)
     - +0.241
     - 0
     - +0.046
     - 0
     - 0
     - 7.58
     - 2026-12-22-release-1.2
   * - hcfar
     - 95f06b0
     - release 1.3, metal-only ECO of release 1.2's top (9352dd9)
     - +0.241
     - 0
     - +0.035
     - 0
     - 0
     - 7.58
     - 2026-12-23-release-1.3
   * - hcfar
     - 95f06b0
     - full-layer build of the new RTL, after the ECO (CI's path)
     - +0.242
     - 0
     - +0.046
     - 0
     - 0
     - 7.58
     - 2026-12-23-release-1.3
   * - hcfar_det
     - 1197641
     - release 2.0, after the ECO: grouped BIST, reset tree bounded by place, object-record registers by their pins, release 1.2's core (723c1ad)
     - +0.123
     - 0
     - +0.056
     - 204
     - 0
     - 7.23
     - 2026-12-23-release-2.0
   * - hcfar
     - 1197641
     - release 2.0, after the ECO, on that DET: spares beside the register file and sequencer, pclk leaves of 7
     - +0.532
     - 0
     - +0.053
     - 0
     - 0
     - 7.58
     - 2026-12-23-release-2.0
   * - hcfar_det
     - 1775600
     - release 3.0, after the ECO: 49 clock gates placed at their registers, leaf buffers pulled to their flops, global route repaired in rounds (+0.140 ns after one) (ed38f50)
     - +0.098
     - 0
     - +0.070
     - 214
     - 0
     - 7.23
     - 2026-12-23-clock-gating
   * - hcfar
     - 1775600
     - release 3.0, after the ECO, on that DET: the register file behind four gates, a free pclk leaf beside its spare clusters
     - +0.504
     - 0
     - +0.046
     - 0
     - 0
     - 7.58
     - 2026-12-23-clock-gating
