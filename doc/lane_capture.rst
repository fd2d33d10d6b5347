========================
Palawan-PBL lane capture
========================

This document is generated. ``scripts/lane_capture_doc.py`` wrote it through
``make lane-capture-doc`` from the lane capture reports
``build/pbl_top/reports/lane_capture_slow.rpt`` and
``build/pbl_top/reports/lane_capture_fast.rpt``, which
``make top-lane-capture`` (``scripts/lane_capture_report.tcl``) wrote from
``build/pbl_top/6_final.odb``, the layout of the release run of commit 77081c4.
Edit the scripts, not this file.

Each lane's eight capture flops are timed in the functional mode at the slow
and the fast corner, with the extracted parasitics of each corner
(``build/pbl_top/6_final_slow.spef`` and ``build/pbl_top/6_final_fast.spef``).
Every time is in ns from the lane clock edge at its pin that the flop captures
on. *Clock* is the clock arrival at the flop and *data* the delay from the pin
to its D input. *From* and *to* bound the data valid window at the D input,
which is the window at the pins moved by the data delay. The slacks include the
clock uncertainty and the derates of the constraints. The spread is that of
clock minus data over the lane's eight flops.

Summary
=======

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 16 14 12 10

   * - Lane
     - Corner
     - Worst setup (ns)
     - Worst hold (ns)
     - Spread (ns)
     - Limit (ns)
     - Result
   * - 0
     - slow
     - 1.073
     - 1.417
     - 0.107
     - 0.3
     - met
   * - 0
     - fast
     - 1.171
     - 1.491
     - 0.045
     - 0.3
     - met
   * - 1
     - slow
     - 1.083
     - 1.413
     - 0.102
     - 0.3
     - met
   * - 1
     - fast
     - 1.174
     - 1.490
     - 0.043
     - 0.3
     - met
   * - 2
     - slow
     - 1.079
     - 1.413
     - 0.105
     - 0.3
     - met
   * - 2
     - fast
     - 1.173
     - 1.490
     - 0.044
     - 0.3
     - met
   * - 3
     - slow
     - 1.083
     - 1.412
     - 0.102
     - 0.3
     - met
   * - 3
     - fast
     - 1.174
     - 1.490
     - 0.043
     - 0.3
     - met

Lane 0
======

Slow corner
-----------

The data is valid at the pins from -1.600 to 1.600 ns of each edge. The clock
minus data spread is 0.107 ns against 0.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 8 8 8 9 9 9

   * - Flop
     - Edge
     - Clock
     - Data
     - From
     - To
     - Setup slack
     - Hold slack
     - Clock minus data
   * - ``u_lane0_rx/fall_data[0]$_DFF_PN0_``
     - fall
     - 0.471
     - 0.141
     - -1.459
     - 1.717
     - 1.159
     - 1.429
     - 0.330
   * - ``u_lane0_rx/rise_data[0]$_DFF_PN0_``
     - rise
     - 0.375
     - 0.141
     - -1.459
     - 1.717
     - 1.073
     - 1.527
     - 0.234
   * - ``u_lane0_rx/fall_data[1]$_DFF_PN0_``
     - fall
     - 0.471
     - 0.132
     - -1.468
     - 1.710
     - 1.170
     - 1.419
     - 0.340
   * - ``u_lane0_rx/rise_data[1]$_DFF_PN0_``
     - rise
     - 0.375
     - 0.132
     - -1.468
     - 1.710
     - 1.084
     - 1.517
     - 0.243
   * - ``u_lane0_rx/fall_data[2]$_DFF_PN0_``
     - fall
     - 0.471
     - 0.133
     - -1.467
     - 1.711
     - 1.168
     - 1.420
     - 0.338
   * - ``u_lane0_rx/rise_data[2]$_DFF_PN0_``
     - rise
     - 0.375
     - 0.133
     - -1.467
     - 1.711
     - 1.083
     - 1.518
     - 0.242
   * - ``u_lane0_rx/fall_frame$_DFF_PN0_``
     - fall
     - 0.471
     - 0.130
     - -1.470
     - 1.709
     - 1.171
     - 1.417
     - 0.341
   * - ``u_lane0_rx/frame_mark$_DFF_PN0_``
     - rise
     - 0.375
     - 0.130
     - -1.470
     - 1.709
     - 1.086
     - 1.515
     - 0.245

Fast corner
-----------

The data is valid at the pins from -1.600 to 1.600 ns of each edge. The clock
minus data spread is 0.045 ns against 0.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 8 8 8 9 9 9

   * - Flop
     - Edge
     - Clock
     - Data
     - From
     - To
     - Setup slack
     - Hold slack
     - Clock minus data
   * - ``u_lane0_rx/fall_data[0]$_DFF_PN0_``
     - fall
     - 0.198
     - 0.058
     - -1.542
     - 1.648
     - 1.206
     - 1.495
     - 0.140
   * - ``u_lane0_rx/rise_data[0]$_DFF_PN0_``
     - rise
     - 0.157
     - 0.058
     - -1.542
     - 1.648
     - 1.171
     - 1.536
     - 0.099
   * - ``u_lane0_rx/fall_data[1]$_DFF_PN0_``
     - fall
     - 0.198
     - 0.055
     - -1.545
     - 1.646
     - 1.209
     - 1.492
     - 0.143
   * - ``u_lane0_rx/rise_data[1]$_DFF_PN0_``
     - rise
     - 0.157
     - 0.055
     - -1.545
     - 1.646
     - 1.175
     - 1.533
     - 0.102
   * - ``u_lane0_rx/fall_data[2]$_DFF_PN0_``
     - fall
     - 0.198
     - 0.056
     - -1.544
     - 1.646
     - 1.209
     - 1.492
     - 0.143
   * - ``u_lane0_rx/rise_data[2]$_DFF_PN0_``
     - rise
     - 0.157
     - 0.056
     - -1.544
     - 1.646
     - 1.174
     - 1.534
     - 0.101
   * - ``u_lane0_rx/fall_frame$_DFF_PN0_``
     - fall
     - 0.198
     - 0.055
     - -1.545
     - 1.646
     - 1.210
     - 1.491
     - 0.144
   * - ``u_lane0_rx/frame_mark$_DFF_PN0_``
     - rise
     - 0.157
     - 0.055
     - -1.545
     - 1.645
     - 1.175
     - 1.533
     - 0.102

Lane 1
======

Slow corner
-----------

The data is valid at the pins from -1.600 to 1.600 ns of each edge. The clock
minus data spread is 0.102 ns against 0.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 8 8 8 9 9 9

   * - Flop
     - Edge
     - Clock
     - Data
     - From
     - To
     - Setup slack
     - Hold slack
     - Clock minus data
   * - ``u_lane1_rx/fall_data[0]$_DFF_PN0_``
     - fall
     - 0.474
     - 0.130
     - -1.470
     - 1.709
     - 1.175
     - 1.413
     - 0.344
   * - ``u_lane1_rx/rise_data[0]$_DFF_PN0_``
     - rise
     - 0.376
     - 0.130
     - -1.470
     - 1.708
     - 1.087
     - 1.514
     - 0.246
   * - ``u_lane1_rx/fall_data[1]$_DFF_PN0_``
     - fall
     - 0.474
     - 0.134
     - -1.466
     - 1.711
     - 1.171
     - 1.417
     - 0.341
   * - ``u_lane1_rx/rise_data[1]$_DFF_PN0_``
     - rise
     - 0.376
     - 0.133
     - -1.467
     - 1.711
     - 1.083
     - 1.518
     - 0.242
   * - ``u_lane1_rx/fall_data[2]$_DFF_PN0_``
     - fall
     - 0.474
     - 0.133
     - -1.467
     - 1.711
     - 1.171
     - 1.416
     - 0.341
   * - ``u_lane1_rx/rise_data[2]$_DFF_PN0_``
     - rise
     - 0.376
     - 0.133
     - -1.467
     - 1.711
     - 1.083
     - 1.518
     - 0.243
   * - ``u_lane1_rx/fall_frame$_DFF_PN0_``
     - fall
     - 0.474
     - 0.130
     - -1.470
     - 1.709
     - 1.175
     - 1.413
     - 0.344
   * - ``u_lane1_rx/frame_mark$_DFF_PN0_``
     - rise
     - 0.376
     - 0.130
     - -1.470
     - 1.709
     - 1.087
     - 1.514
     - 0.246

Fast corner
-----------

The data is valid at the pins from -1.600 to 1.600 ns of each edge. The clock
minus data spread is 0.043 ns against 0.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 8 8 8 9 9 9

   * - Flop
     - Edge
     - Clock
     - Data
     - From
     - To
     - Setup slack
     - Hold slack
     - Clock minus data
   * - ``u_lane1_rx/fall_data[0]$_DFF_PN0_``
     - fall
     - 0.199
     - 0.055
     - -1.545
     - 1.645
     - 1.211
     - 1.490
     - 0.145
   * - ``u_lane1_rx/rise_data[0]$_DFF_PN0_``
     - rise
     - 0.158
     - 0.055
     - -1.545
     - 1.645
     - 1.176
     - 1.532
     - 0.103
   * - ``u_lane1_rx/fall_data[1]$_DFF_PN0_``
     - fall
     - 0.199
     - 0.056
     - -1.544
     - 1.646
     - 1.210
     - 1.491
     - 0.143
   * - ``u_lane1_rx/rise_data[1]$_DFF_PN0_``
     - rise
     - 0.157
     - 0.056
     - -1.544
     - 1.646
     - 1.174
     - 1.533
     - 0.102
   * - ``u_lane1_rx/fall_data[2]$_DFF_PN0_``
     - fall
     - 0.199
     - 0.056
     - -1.544
     - 1.646
     - 1.210
     - 1.491
     - 0.143
   * - ``u_lane1_rx/rise_data[2]$_DFF_PN0_``
     - rise
     - 0.157
     - 0.056
     - -1.544
     - 1.646
     - 1.174
     - 1.533
     - 0.102
   * - ``u_lane1_rx/fall_frame$_DFF_PN0_``
     - fall
     - 0.199
     - 0.055
     - -1.545
     - 1.645
     - 1.211
     - 1.490
     - 0.145
   * - ``u_lane1_rx/frame_mark$_DFF_PN0_``
     - rise
     - 0.157
     - 0.055
     - -1.545
     - 1.645
     - 1.176
     - 1.532
     - 0.103

Lane 2
======

Slow corner
-----------

The data is valid at the pins from -1.600 to 1.600 ns of each edge. The clock
minus data spread is 0.105 ns against 0.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 8 8 8 9 9 9

   * - Flop
     - Edge
     - Clock
     - Data
     - From
     - To
     - Setup slack
     - Hold slack
     - Clock minus data
   * - ``u_lane2_rx/fall_data[0]$_DFF_PN0_``
     - fall
     - 0.474
     - 0.137
     - -1.463
     - 1.714
     - 1.167
     - 1.420
     - 0.338
   * - ``u_lane2_rx/rise_data[0]$_DFF_PN0_``
     - rise
     - 0.376
     - 0.137
     - -1.463
     - 1.714
     - 1.080
     - 1.521
     - 0.240
   * - ``u_lane2_rx/fall_data[1]$_DFF_PN0_``
     - fall
     - 0.474
     - 0.137
     - -1.463
     - 1.714
     - 1.166
     - 1.421
     - 0.337
   * - ``u_lane2_rx/rise_data[1]$_DFF_PN0_``
     - rise
     - 0.376
     - 0.137
     - -1.463
     - 1.714
     - 1.079
     - 1.522
     - 0.239
   * - ``u_lane2_rx/fall_data[2]$_DFF_PN0_``
     - fall
     - 0.474
     - 0.130
     - -1.470
     - 1.709
     - 1.175
     - 1.413
     - 0.344
   * - ``u_lane2_rx/rise_data[2]$_DFF_PN0_``
     - rise
     - 0.376
     - 0.130
     - -1.470
     - 1.709
     - 1.087
     - 1.514
     - 0.246
   * - ``u_lane2_rx/fall_frame$_DFF_PN0_``
     - fall
     - 0.474
     - 0.131
     - -1.469
     - 1.709
     - 1.174
     - 1.414
     - 0.343
   * - ``u_lane2_rx/frame_mark$_DFF_PN0_``
     - rise
     - 0.376
     - 0.131
     - -1.469
     - 1.709
     - 1.086
     - 1.515
     - 0.245

Fast corner
-----------

The data is valid at the pins from -1.600 to 1.600 ns of each edge. The clock
minus data spread is 0.044 ns against 0.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 8 8 8 9 9 9

   * - Flop
     - Edge
     - Clock
     - Data
     - From
     - To
     - Setup slack
     - Hold slack
     - Clock minus data
   * - ``u_lane2_rx/fall_data[0]$_DFF_PN0_``
     - fall
     - 0.199
     - 0.057
     - -1.543
     - 1.647
     - 1.208
     - 1.492
     - 0.142
   * - ``u_lane2_rx/rise_data[0]$_DFF_PN0_``
     - rise
     - 0.158
     - 0.057
     - -1.543
     - 1.647
     - 1.173
     - 1.534
     - 0.101
   * - ``u_lane2_rx/fall_data[1]$_DFF_PN0_``
     - fall
     - 0.199
     - 0.057
     - -1.543
     - 1.647
     - 1.208
     - 1.492
     - 0.142
   * - ``u_lane2_rx/rise_data[1]$_DFF_PN0_``
     - rise
     - 0.158
     - 0.057
     - -1.543
     - 1.647
     - 1.173
     - 1.535
     - 0.100
   * - ``u_lane2_rx/fall_data[2]$_DFF_PN0_``
     - fall
     - 0.199
     - 0.055
     - -1.545
     - 1.646
     - 1.211
     - 1.490
     - 0.144
   * - ``u_lane2_rx/rise_data[2]$_DFF_PN0_``
     - rise
     - 0.158
     - 0.055
     - -1.545
     - 1.645
     - 1.176
     - 1.532
     - 0.103
   * - ``u_lane2_rx/fall_frame$_DFF_PN0_``
     - fall
     - 0.199
     - 0.055
     - -1.545
     - 1.646
     - 1.211
     - 1.490
     - 0.144
   * - ``u_lane2_rx/frame_mark$_DFF_PN0_``
     - rise
     - 0.158
     - 0.055
     - -1.545
     - 1.646
     - 1.175
     - 1.533
     - 0.103

Lane 3
======

Slow corner
-----------

The data is valid at the pins from -1.600 to 1.600 ns of each edge. The clock
minus data spread is 0.102 ns against 0.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 8 8 8 9 9 9

   * - Flop
     - Edge
     - Clock
     - Data
     - From
     - To
     - Setup slack
     - Hold slack
     - Clock minus data
   * - ``u_lane3_rx/fall_data[0]$_DFF_PN0_``
     - fall
     - 0.474
     - 0.134
     - -1.466
     - 1.712
     - 1.169
     - 1.418
     - 0.340
   * - ``u_lane3_rx/rise_data[0]$_DFF_PN0_``
     - rise
     - 0.377
     - 0.134
     - -1.466
     - 1.712
     - 1.083
     - 1.518
     - 0.243
   * - ``u_lane3_rx/fall_data[1]$_DFF_PN0_``
     - fall
     - 0.474
     - 0.132
     - -1.468
     - 1.710
     - 1.172
     - 1.415
     - 0.342
   * - ``u_lane3_rx/rise_data[1]$_DFF_PN0_``
     - rise
     - 0.377
     - 0.132
     - -1.468
     - 1.710
     - 1.086
     - 1.515
     - 0.245
   * - ``u_lane3_rx/fall_data[2]$_DFF_PN0_``
     - fall
     - 0.474
     - 0.132
     - -1.468
     - 1.710
     - 1.172
     - 1.415
     - 0.342
   * - ``u_lane3_rx/rise_data[2]$_DFF_PN0_``
     - rise
     - 0.377
     - 0.132
     - -1.468
     - 1.710
     - 1.086
     - 1.515
     - 0.245
   * - ``u_lane3_rx/fall_frame$_DFF_PN0_``
     - fall
     - 0.474
     - 0.129
     - -1.471
     - 1.708
     - 1.176
     - 1.412
     - 0.345
   * - ``u_lane3_rx/frame_mark$_DFF_PN0_``
     - rise
     - 0.377
     - 0.129
     - -1.471
     - 1.708
     - 1.089
     - 1.512
     - 0.248

Fast corner
-----------

The data is valid at the pins from -1.600 to 1.600 ns of each edge. The clock
minus data spread is 0.043 ns against 0.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 8 8 8 9 9 9

   * - Flop
     - Edge
     - Clock
     - Data
     - From
     - To
     - Setup slack
     - Hold slack
     - Clock minus data
   * - ``u_lane3_rx/fall_data[0]$_DFF_PN0_``
     - fall
     - 0.199
     - 0.056
     - -1.544
     - 1.647
     - 1.209
     - 1.492
     - 0.143
   * - ``u_lane3_rx/rise_data[0]$_DFF_PN0_``
     - rise
     - 0.158
     - 0.056
     - -1.544
     - 1.647
     - 1.174
     - 1.533
     - 0.102
   * - ``u_lane3_rx/fall_data[1]$_DFF_PN0_``
     - fall
     - 0.199
     - 0.055
     - -1.545
     - 1.646
     - 1.210
     - 1.491
     - 0.144
   * - ``u_lane3_rx/rise_data[1]$_DFF_PN0_``
     - rise
     - 0.158
     - 0.055
     - -1.545
     - 1.646
     - 1.175
     - 1.533
     - 0.103
   * - ``u_lane3_rx/fall_data[2]$_DFF_PN0_``
     - fall
     - 0.199
     - 0.055
     - -1.545
     - 1.646
     - 1.210
     - 1.491
     - 0.144
   * - ``u_lane3_rx/rise_data[2]$_DFF_PN0_``
     - rise
     - 0.158
     - 0.055
     - -1.545
     - 1.646
     - 1.175
     - 1.533
     - 0.102
   * - ``u_lane3_rx/fall_frame$_DFF_PN0_``
     - fall
     - 0.199
     - 0.055
     - -1.545
     - 1.645
     - 1.211
     - 1.490
     - 0.145
   * - ``u_lane3_rx/frame_mark$_DFF_PN0_``
     - rise
     - 0.158
     - 0.055
     - -1.545
     - 1.645
     - 1.176
     - 1.532
     - 0.103
