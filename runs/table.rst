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
