Global-route overflow: three attempts
=====================================

The run 16 layout routes with no router violation, but global route overflows before detailed routing starts.
The cause was sought at the route stage's global route on the tree's database, and three attempts were made at it.
The targets are no overflow on met1 to met4 in the global route after the tree, and a 200 um density map under 65% at placement.
The third attempt meets the density target and misses the overflow target.

How the figures were made
-------------------------

Each build folder starts as a copy of the run 16 databases, and ``make cts BUILD=build/NAME THREADS=4`` rebuilds the stages whose scripts changed.
Synthesis ran again in each folder and gave the same 91,659 cells.
The global-route figures come from the route stage's own commands, ``flow/route.tcl`` up to its antenna repair (global route after the tree, repair on the global routes, global route again), run on the tree's database:

.. code-block:: sh

   awk '/^# ANTENNAS/{exit} {print}' flow/route.tcl > probe.tcl
   IN_DB=build/NAME/cts/4_cts.odb $(PNR) probe.tcl

with the environment that the Makefile exports for the route stage.
No attempt went on to detailed routing, since none was free of overflow.
Setup slack after the tree is the ss line of ``build/NAME/reports/4_cts_timing.rpt``.
The density peak is the last line of ``build/NAME/reports/density.rpt`` (after the placement repairs).
Maps are ``scripts/congestion_map.py`` on the guides and congestion report of the second global route, as ``make measure`` draws ``runs/congestion.png``.

Runs, Run 20: the clock trunk, signed off, lists 4,750 tracks for run 16.
The run 16 databases at the start give 5,427 tracks after the tree and 5,285 after the repair, and the probe repeats both figures exactly, so the attempts compare against those.

Cause
-----

The router's congestion report is summed by region, with a count of the nets whose route guides cross a cut through each region, by the unit or macro pin that they serve (nets through repair buffers are followed to their ends).
In the base, 1,600 tracks of horizontal overflow lie in the strip between FFT512 and row S and along the top edge of row S, and about 2,700 tracks of vertical overflow in the eight 31.74 um gaps of the rows, 2,118 of them in row S.

=================================  =====  =========================================================================
cut (base)                         nets   main contents
=================================  =====  =========================================================================
strip under FFT512 at x 1,300 um   542    transform 257, read data of B3, B4, B5 to the crossbar 81,
                                          register port from the west pins 55
strip over FFT512 at x 1,300 um    312    transform 246, read data of B0 17
gap B4/B5, mid-row                 83     bank face logic 26, write data of B3 17 and B5 15, addresses 15
gap B7/TRK1, mid-row               94     dispatch logic placed in the gap 62, TRK1 and B7 pins 21
=================================  =====  =========================================================================

Row N held FFT256A and FFT256B at its west end, so row S held five banks against three.
The read data of B3 and B4 (32 bits each) ran along the top of row S and through the strip under FFT512 to the crossbar near the channel, and so did the 75 register-port wires, because the pin placer put every ``cfg_`` pin at y 470 to 610 um, beside that strip.
The strip is 190.66 um high, which gives about 560 horizontal tracks after the layer adjustments (met1 0.55 of 560, met3 0.90 of 280).

A 31.74 um gap has this budget for wires that run through it north to south:

=====  =====  =============  ====================  ==============================================  =========
layer  pitch  tracks         layer adjustment      power straps                                    left
=====  =====  =============  ====================  ==============================================  =========
met2   0.46   69             0.35, 24 tracks       none                                            45
met4   0.92   34             0.10, 3 tracks        one 1.6 um strap in four of the eight gaps       28 to 31
                                                   (x 1,046.50 and 2,675.82 um), 2 to 3 tracks
=====  =====  =============  ====================  ==============================================  =========

The macros' obstructions end at their outlines and take no track inside the gap.
The side pins are met3 pins on the macro edges: 13 in a gap between two 256x32 (the east neighbour's port-0 address, csb0 and web0, and the west neighbour's port-1 address and csb1).
At mid-row, nets to macro pins take 14 to 63 of the 73 to 76 tracks in the base, the most in row S, whose gaps carried the write data of five banks.
The rest of the demand comes from logic that the placer puts into the gap rows: 3,700 to 5,900 um2 of cells in each gap, 33 to 52% of its 11,330 um2 of rows.
The routed base used up to 54 met2 tracks and 37 met4 wires at mid-row in a gap with no violation, which is why detailed routing clears what global route reports.

Attempt 1 (run 13): wider gaps
------------------------------

Run 13 put the feed-through pins on adjacent met2 tracks, which narrowed the channel to 66 um and widened the four gaps of each row from 31.7 to 46.9 um.
Global route then overflowed by 9,582 tracks, most of it in the channel, tightest at its east edge in row S, and the change was reverted (Runs, Runs 12 to 14: slew, reset trees and the feed-through pins).
Run 13 kept no per-layer figures, density peak or map.

Attempt 2: one transform memory in each row, and the register port north of FRM
-------------------------------------------------------------------------------

Cause addressed: the strip under FFT512 carried the read data of three banks and the register port on top of the transform, and row S held five of the eight banks.

Change (``flow/macros.tcl``, ``flow/pins.tcl``): FFT256B and B3 trade places.
Row N is FFT256A, B3, B0, channel, B1, B2, TRK0 (MX, TRK0 R180) and row S is FFT256B, B4, B5, channel, B6, B7, TRK1 (R0, TRK1 MY).
The ``cfg_`` pins are held to the west edge between the top of FRM and row N (y 1,056.50 to 1,233.36 um).
Bank numbers do not matter to the routing, since the crossbar serves every bank from every lane.

Expected: the strip under FFT512 carries one bank's read data in place of two to three, and no register-port wire, so its horizontal overflow goes, and the gaps of row S lose one bank's pins.
The strip over FRM and FFT512 takes B3 and the register port, about 100 nets more than its 312.

Result: the horizontal overflow under FFT512 and along row S fell from 1,655 tracks to 5 and met1 from 1,225 to 61 tracks.
At x 1,300 um the strip under FFT512 now holds 431 nets and the strip over it 322.
The gaps still overflow: row S 933 and row N 1,256 tracks in the congestion report (base 2,118 and 609).
The local density peak fell to 66.0%, because the placer filled the strip under FFT512 that it had kept thin.

Attempt 3: no density raise for routability, and a met2 budget of its own in the gaps
-------------------------------------------------------------------------------------

Causes addressed: the density map peaked over 65% because global placement raised its target from 0.62 to 0.641 for routability and the placement repairs then added 2.4 points; and the gap overflow lay against a met2 adjustment that assumes band density, while the gaps hold cells at about 40% of their rows and the routed base used up to 54 of their 69 met2 tracks.

Change: ``-routability_max_density`` from 0.70 to 0.62 in ``flow/place.tcl``, so that congestion inflates cells and spreads them without a higher target.
In ``flow/route.tcl``, met2 got 0.22 in the narrow gaps by ``set_global_routing_region_adjustment``.

Expected: density peak under 65% with the same overflow, and the gaps' met2 capacity up by about 9 tracks, which covers most of the gaps' excess but not the gap at TRK1.

Result: the density peak is 64.5% (x 3,000 to 3,200 um, y 400 to 600 um), and the global placement map 61.9%.
The region adjustment failed twice and was taken out:

* A region adjustment adds to the layer adjustment, so 0.22 in the gaps took capacity away, and met2 overflow rose to 6,428 tracks.
* A second probe set met2 to 0.22 and added 0.13 in rectangles covering the die outside the gaps.
  The met2 capacity outside the gaps fell below that of the 0.35 layer adjustment (463,449 against 497,577 in the router's total; a single 0.13 region over the whole die took 15% of the unadjusted met2 capacity, not 13%).
  met2 overflow was still 1,964 tracks, in the same gaps, and the channel began to overflow.
  Even read at face value, the region setting did not reach zero, so it was not calibrated further.

``flow/route.tcl`` is unchanged; the placement change stays.
On that database the gaps overflow by 2,067 tracks of met2 and 344 of met4 after the tree.

Figures
-------

Overflow in tracks from the router's final report of the global route after the tree, and after the repair on the global routes in parentheses.

===========================  ===============  ===============  ===============  ===========================
figure                       base (run 16)    attempt 2        attempt 3        attempt 3 with met2 0.22
                                                                                 in the gaps, 0.35 elsewhere
===========================  ===============  ===============  ===============  ===========================
met1                         1,225 (1,235)    61 (57)          47 (102)         79 (107)
met2                         3,210 (3,060)    2,089 (1,988)    2,067 (2,211)    1,964 (1,860)
met3                         628 (577)        28 (27)          24 (35)          31 (55)
met4                         364 (413)        265 (287)        344 (293)        238 (269)
total                        5,427 (5,285)    2,443 (2,359)    2,482 (2,641)    2,312 (2,291)
density peak (%)             67.1             66.0             64.5             64.5
setup after the tree (ns)    +0.363           +0.308           +0.339           +0.339
setup at global route (ns)   -0.444           +0.164           +0.282           +0.369
map                          congestion.png   grt_attempt2     grt_attempt3
===========================  ===============  ===============  ===============  ===========================

Setup at global route is at ss on estimated wires after the repair.
In the base, the route stage read -0.451 ns there and -0.141 ns after detailed routing and extraction, and the ECO rounds repaired the rest.
The first form of attempt 3 (0.22 added in the gaps) gave 7,122 tracks (met2 6,428) and +0.019 ns.

What is left
------------

The best result is attempt 3: 2,482 tracks after the tree, 2,411 of them vertical (met2 and met4) in the narrow gaps.
A cut 47 um inside each gap's band-side mouth crosses 53 to 103 nets against 73 to 76 tracks.
Most of them serve logic placed in the gap: the transform on either side of B3 (77 and 50 nets), the lanes on either side of B2 (39 and 52), and dispatch beside TRK1 (73).
Nets to the gaps' macro pins take 6 to 29 of them, and the banks' face logic up to 30 more.
The gaps hold about 42,000 um2 of cells.
To check the trade, the attempt 3 floorplan was placed once more with the soft blockages at the gap mouths 400 um deep, so that they cover the whole gaps, and did not keep the change:

* the gaps held 300 to 850 um2 of cells each, and global placement needed 0.635 density in place of 0.616;
* the density peak rose to 65.8% (x 1,400 to 1,600 um, y 800 to 1,000 um);
* global route after the tree overflowed by 920 tracks (met1 438, met2 256, met3 218, met4 8), 591 of them horizontal in the strip over FRM and FFT512, which now carries B3's read data and the register port, and 22 in the gaps.

So the logic that the gaps hold is what the density target needs, and without it the overflow moves into the band.
With these row widths, both targets need less logic in the band or wider gaps, and the gaps can only widen at the channel's expense, which attempt 1 showed the channel cannot give.

The router's met3 and met4 capacity is not the same in every run.
Where it finds the tracks too few, it routes those layers off the tracks at their least pitch and reports that it does (base and attempts 2 and 3, met4 503,753); where it does not, it counts the tracks alone (the blocked-gap placement, met4 345,992).
Totals of the two kinds compare only roughly.

Not run: detailed routing, the ECO rounds and sign-off on the new floorplan, ``make measure`` (SRAM clock-pin slew of FFT256B, which now stands at the west end of row S where B3 stood), and the scan flush.
``make check-floorplan`` passes on the attempt 3 databases and fails on the base ones for the orientation of B3 and FFT256B.
