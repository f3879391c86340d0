Runs
====

One row per run that decided something. Times are at SS with the 0.943 ns
clock, 28 ps setup uncertainty and 5% OCV. Hold before a clock tree is read
with ideal clocks. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - L1
     - fbc_lane, depth 32
     - 4c018c9
     - global route
     - +59.2
     - 0
     - +0.2 (ideal)
     - 0
     - -
     - 4,554
   * - L2
     - fbc_lane, depth 16
     - 6689c20
     - global route
     - +62.1
     - 0
     - +0.1 (ideal)
     - 0
     - -
     - 4,119
   * - L3
     - fbc_lane, depth 16
     - 0085604
     - GDS, whole sign-off
     - +15.1
     - 0
     - -0.5 (FF)
     - 0
     - 0 router, deck clean
     - 4,488
   * - T1
     - fbc_top, own logic
     - 18be786
     - global route
     - -113 (placement), -158 (global route)
     - -1,690
     - +9 (ideal)
     - 76k (spine, M6)
     - -
     - 1,829 (synthesized)
   * - T2
     - fbc_top, own logic
     - 23dce47
     - global route
     - -166 (placement; functional -4.5), -176 (global route)
     - -2,107
     - +6.6 (ideal)
     - 80,537 (spine, M6)
     - -
     - 1,829 (synthesized)
   * - T3
     - fbc_top, own logic
     - f8c0a29
     - global route
     - -225 (placement), -307 (global route)
     - -7,359
     - +6.2 (ideal)
     - spine and gather channel
     - -
     - -
   * - L4
     - fbc_lane, depth 16
     - 2b2b6fb
     - GDS, whole sign-off
     - +14.4
     - 0
     - +1.5 (FF)
     - 0
     - 0 router, deck clean
     - 4,468
   * - L5
     - fbc_lane, depth 16
     - 2ee0bde
     - GDS, sign-off passed
     - +17.8
     - 0
     - +3.1 (FF)
     - 0
     - 0 router, deck clean
     - 4,467
   * - T4
     - fbc_top, own logic
     - abbe910
     - clock trees and repair; congestion probe
     - +117.6 (placement), -115.8 (repaired, SS)
     - -3,546 (repaired)
     - +8.7 (FF, repaired)
     - 6,286 (probe)
     - -
     - 2,270 (placed, before the tree)
   * - T5
     - fbc_top, with the lanes of L5
     - a7358a1, da9fff1, a410754
     - GDS, whole sign-off (FAIL)
     - +13.9 (repaired, placement parasitics), -1,046 (extracted, SS)
     - -284,400 (extracted, SS)
     - -0.8 (SS, repaired); -618 (extracted, SS)
     - 1,795 (probe), 3,176 (after the tree)
     - 3,859 router (4 rounds); LVS 110 shorts
     - 25,807 cells after repair
   * - T6
     - fbc_top, with the lanes of L5
     - cd350eb, ece7b31
     - GDS, whole sign-off (open)
     - +2.6 (repaired, placement parasitics), -1,683 (extracted, SS)
     - -412,600 (extracted, SS)
     - +15.0 (SS, repaired); -299 (extracted, SS)
     - 473 (after the tree)
     - 223 router (16 rounds); LVS 8 shorts
     - 21,995 cells after repair (taps aside)
   * - T7
     - fbc_top, with the lanes of L5 (abstract with M6 open)
     - 26e3b47, a6f7e02
     - detailed route (stopped after 8 rounds)
     - +15.8 (repaired, placement parasitics); -1.9 (global route's parasitics, after repair on them)
     - -2.4 (global route's parasitics)
     - +16.6 (SS), +2.2 (FF), global route's parasitics
     - 0 (after the tree and after repair)
     - 7,742 router after 8 rounds (stopped)
     - 22,508 cells after repair (taps aside)
   * - T8
     - fbc_top, with the lanes of L5
     - 9ec6df9, acf2e33, fe366d3, f3ed476
     - GDS, whole sign-off (FAIL on the unused ir row; routing, DRC, LVS, slack, clocks, electrical open)
     - -2.7 (global route's parasitics, after repair on them); +5.6 (extracted, SS, after the timing ECO)
     - 0 (extracted, SS)
     - -10.6 (SS), -28.0 (FF), -41.6 (shift, SS), extracted
     - 0 (after the tree and after repair)
     - 11 router after 16 rounds; LVS 3 shorts; DRC 2 rules (15 markers)
     - 23,458 cells after repair (taps aside)
   * - T9
     - fbc_top, with the lanes of L5
     - 2c43efa
     - GDS, whole sign-off (see its record)
     - -18.4 (global route's parasitics, after repair on them); +7.5 (extracted, SS, after the timing ECO)
     - 0 (extracted, SS)
     - +23.3 (SS), -5.5 (FF), -12.2 (shift, FF, sign-off), extracted
     - 0 (after the tree and after repair)
     - 101 router after 16 rounds; LVS 13 shorts, all at the output pins
     - 23,015 cells after repair (taps aside)
   * - T10
     - fbc_top, T9's tree with a hold derate of 1.15 on the global route
     - 76f3e3b
     - detailed route, stopped after its first round
     - -46.5 (global route's parasitics, after repair on them)
     - -2,272.2 (global route's parasitics)
     - +37.2 (SS), +12.9 (FF), global route's parasitics
     - 0
     - 58,425 router after round 0 (T9: 35,217)
     - 25,197 cells after repair (taps aside)
   * - T11
     - fbc_top, T9's tree, chains along the tree, wire values fitted to the extraction, slew met on the global route
     - 7b1fc90, 858312a
     - detailed route, stopped after its third round
     - -14.8 (global route's parasitics, after repair on them)
     - -406.2 (global route's parasitics)
     - +31.4 (SS), +10.1 (FF), global route's parasitics
     - 0
     - 60,248 / 35,093 / 28,782 router after rounds 0 to 2 (T9: 35,217 / 15,805 / 13,466)
     - 23,032 cells after repair (taps aside)
   * - T12
     - fbc_top, T9's tree, chains along the tree, shift-mode hold on the global route, slew ECO
     - 7631be0, 39afa86, b34a385
     - GDS, whole sign-off (see its record)
     - -18.2 (global route's parasitics, after repair on them); +10.4 (extracted, SS, after the timing ECO)
     - 0 (extracted, SS)
     - -4.9 (FF, func and shift, one lane reset), sign-off; shift-mode AXI4-Lite inputs met
     - 0 (after the tree and after repair)
     - 130 router after 16 rounds, 125 of them at the east end of the output pins; LVS 14 shorts
     - 22,222 cells after repair (taps aside)
   * - T13
     - fbc_top, lane rebuilt (L5's figures), partial blockage at the east end of the output pins, lane resets held to 70 ps at FF, drivers one size up on the global route's slew
     - d54b823
     - detailed route, stopped at the start of its ninth round
     - +21.1 (global route's parasitics, after repair on them)
     - 0 (global route's parasitics)
     - +18.7 (SS), -2.0 (FF, lane scan inputs), global route's parasitics
     - 0
     - 35,159 / 16,464 / 14,432 / 7,659 / 5,790 / 5,336 / 4,802 / 4,498 router after rounds 0 to 7 (T12: 33,042 / 15,485 / 12,465 / 6,222 / 4,490 / 3,457 / 2,463 / 1,970)
     - 23,098 cells after repair (taps aside)
   * - T14
     - fbc_top, first placement at a density of 0.70 with merge cells put back into the strip, lane resets held to 70 ps at FF, drivers one size up on the global route's slew
     - cf51238
     - detailed route, stopped in its third round
     - +4.0 (global route's parasitics, after repair on them)
     - 0 (global route's parasitics)
     - +16.0 (SS), +10.1 (FF), global route's parasitics
     - 0
     - 39,028 / 19,928 router after rounds 0 and 1 (T12: 33,042 / 15,485), spread along the strip
     - 22,087 cells after repair (taps aside)
   * - T15
     - fbc_top, T12's flow with the lane resets held to 70 ps at FF
     - 574fe28 (placement to global route), aa79812 (detailed route to sign-off)
     - sign-off: ``SIGNOFF OPEN fbc_top: 24 passed``; open: routing, drc, lvs, slack, electrical, record
     - +26.1 (extracted, after the ECO; -16.1 on the global route's parasitics)
     - 0 (extracted, after the ECO; -140.7 on the global route's parasitics)
     - -2.7 (FF, one scan hop), +21.3 (SS), extracted after the ECO; lane resets met
     - 0
     - 151 router after 15 rounds (sign-off reads 118), 127 of them at the east end of the output pins (T12: 130, 125 there); 13 LVS shorts; 34 deck markers in 6 rules (164 sampled windows)
     - 22,266 cells after the ECO (taps aside)
   * - T15b
     - fbc_top, T15's route through stage 5_5: a delay cell for the hold miss, size steps and split buffers for slew
     - aa79812 (T15's route), b9d0997 (stage 5_5 to sign-off)
     - sign-off: ``SIGNOFF FAIL fbc_top: 23 passed``; failed: parasitics (one split-buffer net without wires), slack (a pending row with nothing under it); open: routing, drc, lvs, electrical, record
     - +30.9 (extracted)
     - 0 (extracted)
     - +1.7 (FF), +21.3 (SS), extracted; met in every mode and corner
     - 0
     - 120 router after stage 5_5's 8 iterations (sign-off reads 124), 116 at the east end of the output pins; 11 LVS shorts and one open; 31 deck markers (164 sampled windows)
     - 22,270 placed cells (sign-off's count)
   * - T16
     - fbc_top, T15's placement and tree; the strip's M4 and M6 held back 35% at the global route west of the pixel pins; stage 5_5 off
     - 59696cd
     - sign-off: ``SIGNOFF OPEN fbc_top: 23 passed``; open: routing, drc, lvs, slack, electrical, record
     - +9.4 (extracted, after the ECO; -13.4 on the global route's parasitics)
     - 0 (extracted, after the ECO; -197.5 on the global route's parasitics)
     - -15.4 (FF, 50 endpoints, a clock trunk coupled to the input bus), +12.9 (SS), extracted after the ECO
     - 0
     - 22 router after 14 rounds (sign-off reads 13), all but one at x = 268.5 um under merge stage 2, none in T15's box; 2 LVS shorts; 18 deck markers in 2 rules (164 sampled windows)
     - 22,284 placed cells (sign-off's count)
   * - T17
     - fbc_top, T16 with the clock trunks at double spacing at the global route and stage 5_5's delay cells guarded by setup at SS
     - 2e08c94 (flow of 1fba95b)
     - sign-off: ``SIGNOFF FAIL fbc_top: 24 passed``; failed: slack (a pending row with nothing under it); open: routing, drc, lvs, electrical, record
     - +6.7 (extracted, sign-off; +8.6 after the ECO; -18.1 on the global route's parasitics)
     - 0 (extracted; -423.2 on the global route's parasitics)
     - +4.2 (FF), +18.0 (SS), extracted; met in every mode and corner
     - 0
     - 1 router after 14 rounds and after stage 5_5 (sign-off reads 1): a clock trunk shorted to VDD at x = 268.6 um; 1 LVS short; 2 deck markers in 1 rule (164 sampled windows)
     - 22,305 cells after the ECO (taps aside)
   * - T19
     - fbc_top and fbc_lane rebuilt from committed files on a new machine; the top's SDCs set the 320 ps slew limit on the whole design; route with 14 threads; stage 5_5 guards size steps by the outputs' hold and routes the marker nets again; the header SRAM counted at 4.05 mW
     - 62fa82f to the detailed route, 1ae79cf from stage 5_3
     - lane: ``SIGNOFF PASS fbc_lane: 28 passed``, L5's figures; top: ``SIGNOFF FAIL fbc_top: 25 passed``; failed: electrical (a pending row with nothing under it); open: routing, drc, lvs, record
     - +9.1 (extracted, sign-off; +8.6 after the ECO; -18.1 on the global route's parasitics)
     - 0 (extracted; -423.2 on the global route's parasitics)
     - +4.2 (FF), +16.1 (SS), extracted; met in every mode and corner
     - 0
     - 2 router after 14 rounds and stage 5_5 (sign-off reads 2), both against VDD at the via ladder at x = 268.644 um; 1 LVS short; 4 deck markers in 2 rules (164 sampled windows); slew met at every corner
     - 22,305 cells after the ECO (taps aside)
   * - T20
     - fbc_top, T19's database through stage 5_5 with stage 5_6: the two VDD via stacks under the route's last markers removed from their rails
     - T19's, with a018d65 from stage 5_6
     - sign-off: ``SIGNOFF PASS fbc_top: 29 passed``, figures recorded in ``runs/signoff.csv``
     - +9.1 (extracted, sign-off)
     - 0 (extracted)
     - +4.2 (FF), +16.1 (SS), extracted; met in every mode and corner
     - 0
     - 0 router violations, 0 shorts, 0 opens; LVS clean; 0 deck markers (164 sampled windows)
     - 22,305 cells after the ECO (taps aside)
   * - T21
     - fbc_lane and fbc_top: ``make signoff`` on a fresh clone with an empty ``build/``, on a new machine
     - 09fde12
     - lane: ``SIGNOFF PASS fbc_lane: 27 passed``, L5's figures (lock not applicable outside the project's folder); top: ``SIGNOFF PASS fbc_top: 29 passed``, record 18 of 18 within T20's bars; own checks 10 of 10; ``make signoff`` exited 0 after 6 h 21 min
     - +6.2 (extracted, sign-off; +6.0 after the ECO; -20.1 on the global route's parasitics)
     - 0 (extracted; -616.9 on the global route's parasitics)
     - +4.5 (FF), +16.6 (SS), extracted; met in every mode and corner
     - 0
     - 0 router after 14 rounds; 1 after stage 5_5 (M4 spacing to VDD at x = 268.6 um), whose via stack stage 5_6 removed; sign-off: 0 router violations, 0 shorts, 0 opens; LVS clean; 0 deck markers (164 sampled windows)
     - 3,285.5 (22,287 placed cells, sign-off's count)
