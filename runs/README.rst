Runs
====

One row per run that decided something. Setup figures are at the slow corner
(1.08 V, 125 C) in func with 5% OCV and 0.3 ns uncertainty, hold at the fast
corner. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Logic cells
     - Std cell area (um2)
     - Record
   * - synth-n4-default
     - f33b519
     - placement
     - -0.15
     - -0.41
     - -0.52 (ideal clocks)
     - -
     - -
     - 52,009
     - 770,505
     - `first synthesis <first_synthesis.rst>`_
   * - synth-n4-booth
     - f33b519
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 44,177
     - -
     - `first synthesis <first_synthesis.rst>`_
   * - synth-n3-booth
     - f33b519
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 37,877
     - -
     - `first synthesis <first_synthesis.rst>`_
   * - route-1
     - 72aa2be
     - GDS, whole sign-off
     - +0.041 (func), -7.967 (shift outputs)
     - 0 (func)
     - +0.016 (func), -0.506 (shift)
     - 0
     - 0
     - 37,877
     - 656,750
     - `route 1 <route_1.rst>`_
   * - route-2
     - 5dc1393
     - GDS, whole sign-off
     - -0.030 (func, one endpoint)
     - -0.030
     - -0.015 (func), -0.654 (shift)
     - 0
     - 0
     - 37,877
     - 664,910
     - `route 2 <route_2.rst>`_
   * - lms-step
     - 614fe38
     - RTL, bench and model
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `LMS step pipeline <lms_step_pipeline.rst>`_
   * - route-3
     - 3773b43
     - GDS, whole sign-off
     - +0.147
     - 0
     - +0.038
     - 0
     - 0
     - 37,434
     - 669,209
     - `route 3 <route_3.rst>`_
   * - route-4
     - 82726a9
     - GDS, whole sign-off
     - +0.127
     - 0
     - +0.078
     - 0
     - 0
     - 37,434
     - 669,879
     - `route 4 <route_4.rst>`_
   * - release-1.0
     - 673e2f7 (flow 82726a9)
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.127
     - 0
     - +0.078
     - 0
     - 0
     - 37,434
     - 669,878
     - `route 4 <route_4.rst>`_
   * - eco-route-trial
     - 2b9bdeb
     - 216 release nets routed again by the ECO method, frozen check
     - +0.31 (flow)
     - 0
     - +0.04 (flow)
     - 0
     - 0
     - 37,434
     - 669,878
     - `ECO route trial <eco_route_trial.rst>`_
   * - eco1 (release 1.1)
     - 09f4fb4
     - ECO to GDS, whole sign-off of rxfe-eco1, SIGNOFF PASS
     - +0.090
     - 0
     - +0.076
     - 0
     - 0
     - 37,460
     - 670,218
     - `ECO 1 <eco1.rst>`_

   * - release-1.1
     - 82fd592 (clean checkout, make signoff)
     - GDS of both releases, SIGNOFF PASS for rxfe and rxfe-eco1
     - +0.090
     - 0
     - +0.076
     - 0
     - 0
     - 37,460
     - 670,218
     - `ECO 1 <eco1.rst>`_
   * - rxfe4-place
     - 47236af (RTL 39827ac)
     - rxfe4 placement and global-route trial
     - +0.207
     - 0
     - -0.496 (ideal clocks)
     - 0
     - -
     - 44,521
     - 712,154 (scan netlist)
     - `rxfe4 place <rxfe4_place.rst>`_
   * - rxfe4-route-1
     - b0c69d1 (RTL 39827ac)
     - rxfe4 to GDS, whole sign-off of rxfe4, SIGNOFF PASS
     - +0.130
     - 0
     - +0.080
     - 0
     - 0
     - 44,521
     - 794,840
     - `rxfe4 route 1 <rxfe4_route_1.rst>`_
   * - rxfe4-place-2
     - f78f67b (G), 67f1b7e (H)
     - rxfe4 placement with regions and global-route trial, attempts A to H
     - +0.093 (G), +0.028 (H)
     - 0
     - -0.50 (G), -0.48 (H), ideal clocks
     - 0
     - -
     - 44,521
     - 762,536 (H)
     - `rxfe4 place 2 <rxfe4_place_2.rst>`_
   * - rxfe4-route-2
     - f78f67b, 67f1b7e, 9e84fd6 (attempts 2 to 4)
     - rxfe4 to GDS, own measurements only; setup missed after the ECO rounds
     - -0.026, -0.059, -0.402
     - -0.12, -0.08, -1.57
     - +0.074, +0.080, +0.075
     - 0
     - 0
     - 44,521
     - 797,848 (2), 800,479 (4)
     - `rxfe4 route 2 <rxfe4_route_2.rst>`_
   * - release-2.0-part-1
     - a1b0ca1 (clean checkout, make signoff)
     - GDS of every level, SIGNOFF PASS for rxfe, rxfe-eco1 and rxfe4
     - +0.130 (rxfe4)
     - 0
     - +0.080 (rxfe4)
     - 0
     - 0
     - 44,521 (rxfe4)
     - 794,840 (rxfe4)
     - `rxfe4 route 1 <rxfe4_route_1.rst>`_
   * - release-2.0
     - 1910f77 (clean checkout, make signoff)
     - GDS of every level, SIGNOFF PASS for rxfe, rxfe-eco1 and rxfe4, final DEFs of releases 1.0, 1.1 and 2.0 unchanged
     - +0.130 (rxfe4)
     - 0
     - +0.080 (rxfe4)
     - 0
     - 0
     - 44,521 (rxfe4)
     - 794,840 (rxfe4)
     - `rxfe4 route 1 <rxfe4_route_1.rst>`_, `rxfe4 route 2 <rxfe4_route_2.rst>`_
   * - rxfe4-lp-breakdown
     - 1910f77 (release 2.0 sign-off run)
     - power breakdown of release 2.0, lever estimates
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `rxfe4-lp breakdown <rxfe4_lp_breakdown.rst>`_
   * - rxfe4-lp-route-1
     - 10be487
     - GDS, not signed off (core skew 0.827 ns, clock slew, one trunk fanout)
     - +0.125
     - 0
     - +0.068
     - 0
     - 0
     - 91,188 (synthesis, buffers counted)
     - 780,050
     - `rxfe4-lp route 1 <rxfe4_lp_route_1.rst>`_
   * - rxfe4-lp-route-2
     - 0722b36
     - GDS, not signed off (one Metal5 short and one slew miss over the rank memory)
     - +0.114
     - 0
     - +0.088
     - 0
     - 0
     - 91,188 (synthesis, buffers counted)
     - 780,388
     - `rxfe4-lp route 2 <rxfe4_lp_route_2.rst>`_
   * - rxfe4-lp-route-3
     - 17f2aac
     - GDS, SIGNOFF PASS in the development checkout (29 passed)
     - +0.156
     - 0
     - +0.093
     - 0
     - 0
     - 91,188 (synthesis, buffers counted)
     - 781,582
     - `rxfe4-lp route 3 <rxfe4_lp_route_3.rst>`_
   * - release-2.1
     - 876159d (clean checkout, make signoff)
     - GDS of every level, SIGNOFF PASS for rxfe, rxfe-eco1, rxfe4 and rxfe4-lp, final DEFs of releases 1.0, 1.1, 2.0 and 2.1 unchanged
     - +0.156 (rxfe4-lp)
     - 0
     - +0.093 (rxfe4-lp)
     - 0
     - 0
     - 91,188 (rxfe4-lp, synthesis, buffers counted)
     - 781,582 (rxfe4-lp)
     - `rxfe4-lp route 3 <rxfe4_lp_route_3.rst>`_
   * - rxfe-eco2 (release 2.2)
     - f1d24bd
     - ECO to GDS on release 1.1, SIGNOFF PASS in the development checkout (30 passed)
     - +0.090
     - 0
     - +0.077
     - 0
     - 0
     - 78,258 (synthesis, buffers counted)
     - 670,357
     - `ECO 2 <eco2.rst>`_
   * - rxfe4-eco2 (release 2.2)
     - f1d24bd
     - ECO to GDS on rxfe4, SIGNOFF PASS in the development checkout (30 passed)
     - +0.130
     - 0
     - +0.080
     - 0
     - 0
     - 91,240 (synthesis, buffers counted)
     - 794,918
     - `ECO 2 <eco2.rst>`_
   * - rxfe4-lp-eco2 (release 2.2)
     - f1d24bd
     - ECO to GDS on rxfe4-lp, SIGNOFF PASS in the development checkout (30 passed)
     - +0.152
     - 0
     - +0.093
     - 0
     - 0
     - 91,834 (synthesis, buffers counted)
     - 781,693
     - `ECO 2 <eco2.rst>`_
   * - eco2-clean
     - f1d24bd (clean checkout, make signoff cut short by memory, ECO 2 sign-offs finished there)
     - GDS of every level, final DEFs of releases 1.0 to 2.2 as signed off, SIGNOFF PASS for rxfe-eco2, rxfe4-eco2 and rxfe4-lp-eco2
     - +0.090 / +0.130 / +0.152
     - 0
     - +0.077 / +0.080 / +0.093
     - 0
     - 0
     - 78,258 / 91,240 / 91,834 (synthesis, buffers counted)
     - 670,357 / 794,918 / 781,693
     - `ECO 2 <eco2.rst>`_
   * - release-2.2-attempt
     - 9b94636 (clean checkout, make signoff, stopped)
     - GDS of every level, the rxfe-eco1 sign-off stopped by the out-of-memory killer with four sign-offs running
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 2.2 sign-off <release_2_2.rst>`_
   * - release-2.2
     - 39f4e3b (clean checkout, make signoff)
     - GDS of every level, SIGNOFF PASS for all seven configurations, every own check and view comparison passed, final DEFs as signed off
     - +0.090 / +0.130 / +0.152
     - 0
     - +0.077 / +0.080 / +0.093
     - 0
     - 0
     - 78,258 / 91,240 / 91,834 (synthesis, buffers counted)
     - 670,357 / 794,918 / 781,693
     - `Release 2.2 sign-off <release_2_2.rst>`_
   * - rxfe4-lp-route-4
     - 4abf66d
     - GDS, SIGNOFF PASS in the development checkout (29 passed), stricter antenna deck 201.8 (stands)
     - +0.180
     - 0
     - +0.099
     - 0
     - 0
     - 91,188 (synthesis, buffers counted)
     - 783,465
     - `rxfe4-lp memory input diodes <rxfe4_lp_diodes.rst>`_
   * - rxfe4-lp-eco2-2, attempts 1 to 3
     - working tree ahead of 4abf66d
     - ECO 2 on rxfe4-lp-route-4: touched-net route stopped on an antenna violation (226), then sign-off electrical failed on 2.718 ns of slew and on 314.8 fF
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `rxfe4-lp memory input diodes <rxfe4_lp_diodes.rst>`_
   * - rxfe4-lp-eco2-2
     - 4abf66d
     - GDS, SIGNOFF PASS in the development checkout (30 passed), stricter antenna deck 201.8 (stands)
     - +0.180
     - 0
     - +0.099
     - 0
     - 0
     - 91,834 (synthesis, buffers counted)
     - 783,589
     - `rxfe4-lp memory input diodes <rxfe4_lp_diodes.rst>`_
   * - release-2.3
     - 4abf66d (clean checkout, make signoff)
     - GDS of every level with the final DEFs of the checksum file, SIGNOFF PASS for six configurations; rxfe4-lp-eco2 failed the record check alone on the commit's stale figures; 29 of 30 parts passed in 246 minutes
     - +0.090 / +0.130 / +0.180
     - 0
     - +0.077 / +0.080 / +0.099
     - 0
     - 0
     - 78,258 / 91,240 / 91,834 (synthesis, buffers counted)
     - 670,357 / 794,918 / 783,589
     - `rxfe4-lp memory input diodes <rxfe4_lp_diodes.rst>`_
