Runs
====

Every run below is from a clean build folder with the installed ORFS,
OpenROAD and yosys, at the thread count that flow/common.mk pins (four up to
commit 8c4f535, six since; the top's flow at eight from commit ebb5f5b,
and the top's scratch runs s7 to s11 at eight, s12 at four). Timing is at the slow corner; up to detailed
placement it uses placement parasitics and ideal clocks, after the clock
tree placement parasitics and the built tree, and after global routing the
router's estimate, so none of it is a sign-off figure. Every figure that
depends on the SRAMs rests on their typical-only view and is an estimate.

======================= ================ ======== ======== ======= ======== ======= ============ ====================
run                     stage reached    WNS (ps) TNS (ps) hold    overflow DRC     area         record
======================= ================ ======== ======== ======= ======== ======= ============ ====================
synth gla_lane, first   synthesis        n/a      n/a      n/a     n/a      n/a     17,218 um2   `synthesis`_
synth gla_lane          synthesis        n/a      n/a      n/a     n/a      n/a     17,087 um2   `synthesis`_
synth gla_gate          synthesis        n/a      n/a      n/a     n/a      n/a     13,945 um2   `synthesis`_
floorplan gla_gate, dev PDN, failed      n/a      n/a      n/a     n/a      n/a     n/a          `floorplan_grid`_
floorplan gla_lane      PDN, failed      n/a      n/a      n/a     n/a      n/a     n/a          `floorplan_grid`_
place gla_lane          detailed, failed n/a      n/a      n/a     n/a      n/a     n/a          `lane_legalization`_
place gla_lane          detailed, failed n/a      n/a      n/a     n/a      n/a     n/a          `lane_legalization`_
place gla_gate          detailed place   -261.9   -10,970  not run not run  not run 55.7% placed `gla_gate_place`_
check gla_gate          check            n/a      n/a      n/a     n/a      n/a     n/a          `floorplan_check`_
bench, gla_top RTL      bench            n/a      n/a      n/a     n/a      n/a     n/a          `bench_and_mutants`_
mutants, gla_top RTL    mutants          n/a      n/a      n/a     n/a      n/a     n/a          `bench_and_mutants`_
estimate gla_gate       global place     +65      0        n/a     n/a      n/a     40,631 cells `gate_pipelining`_
place gla_lane, rework  detailed, failed n/a      n/a      n/a     n/a      n/a     n/a          `lane_legalization`_
place gla_gate, scan    global, failed   n/a      n/a      n/a     n/a      n/a     n/a          `partition_clock_tree`_
cts gla_gate, SRAM hang clock tree, fail n/a      n/a      -223    n/a      n/a     n/a          `partition_clock_tree`_
cts gla_gate, margin 20 clock tree, fail n/a      n/a      n/a     n/a      n/a     n/a          `partition_clock_tree`_
cts gla_gate, margin 5  clock tree       +10.5    0        +5.0    n/a      n/a     n/a          `partition_clock_tree`_
cts gla_lane, old queue clock tree       -103.4   -179     +5.0    n/a      n/a     n/a          `partition_clock_tree`_
place gla_lane          detailed place   +69.0    0        n/a     n/a      n/a     52.0%        `partition_clock_tree`_
cts gla_lane            clock tree       +24.3    0        +5.0    n/a      n/a     n/a          `partition_clock_tree`_
grt gla_lane            global route     +4.1     0        met     0        n/a     n/a          `partition_route`_
drt gla_lane            detailed, halted n/a      n/a      n/a     n/a      18,748  n/a          `partition_route`_
place gla_gate          detailed place   +63.8    0        n/a     n/a      n/a     54.1%        `partition_clock_tree`_
cts gla_gate            clock tree       +6.5     0        +5.0    n/a      n/a     n/a          `partition_clock_tree`_
grt gla_gate            global route     +20.0    0        met     0        n/a     n/a          `partition_route`_
final gla_gate          GDS              +32.0    0        -4.2    0        0       46,915 cells `partition_route`_
place gla_top           detailed place   -598.0   -164,589 n/a     n/a      n/a     5,518 cells  `gla_top_place`_
coverage and mutants    bench            n/a      n/a      n/a     n/a      n/a     n/a          `bench_and_mutants`_
signoff gla_gate, first full sign-off    +32.7    0        -0.2    0        0       6,898 um2    `gla_gate_signoff`_
eco gla_gate, routed    detailed, halted n/a      n/a      n/a     n/a      630,763 n/a          `gla_gate_signoff`_
rtl probe gla_lane      check            n/a      n/a      n/a     n/a      n/a     n/a          `gla_gate_signoff`_
synth gla_gate, ring    synthesis        n/a      n/a      n/a     n/a      n/a     13,579 um2   `partition_route`_
cts gla_gate, margin 10 clock tree       +10.3    0        +10.0   n/a      n/a     n/a          `partition_route`_
grt gla_gate, M2 0.55   global route     +3.5     0        met     0        n/a     n/a          `partition_route`_
final gla_gate, second  GDS              +2.6     0        2 miss  0        0       46,907 cells `partition_route`_
signoff gla_gate        full sign-off    -2.0     -2.0     -0.8    0        0       6,895 um2    `gla_gate_signoff`_
eco gla_gate, threshold slack check      +27.6    0        +3.3    0        n/a     n/a          `gla_gate_signoff`_
signoff gla_gate, eco   full sign-off    +27.6    0        +3.3    0        0       n/a          `gla_gate_signoff`_
synth gla_lane, vectors synthesis        n/a      n/a      n/a     n/a      n/a     18,031 um2   `partition_route`_
cts gla_lane, margin 10 clock tree       +65.4    0        +10.0   n/a      n/a     n/a          `partition_route`_
grt gla_lane, M2 0.55   global route     +13.0    0        met     0        n/a     n/a          `partition_route`_
drt gla_lane, second    detailed, killed n/a      n/a      n/a     n/a      14,377  n/a          `partition_route`_
place gla_top, merge    detailed place   -361.5   -92,612  n/a     n/a      n/a     9,715 cells  `gla_top_route`_
grt gla_top, merge      global route     -1,344.8 -97,633  -171.4  0        n/a     n/a          `gla_top_route`_
drt gla_top             detailed, halted n/a      n/a      n/a     n/a      n/a     n/a          `gla_top_route`_
place gla_top, merge B  detailed place   -155.2   n/a      n/a     n/a      n/a     n/a          `top_merge`_
place gla_top, merge C  detailed place   -295.8   n/a      n/a     n/a      n/a     n/a          `top_merge`_
place gla_top, merge D  detailed place   -76.6    -429     n/a     n/a      n/a     n/a          `top_merge`_
place gla_top, merge E  detailed place   -167.4   -18,762  n/a     n/a      n/a     6,819 cells  `top_merge`_
place gla_top, merge F  detailed place   -66.2    -348     n/a     n/a      n/a     6,066 cells  `top_merge`_
place gla_top, merge G  detailed place   -68.0    -169     n/a     n/a      n/a     6,047 cells  `top_merge`_
place gla_top, merge H  detailed place   -40.4    -225     n/a     n/a      n/a     6,673 cells  `top_merge`_
synth gla_lane, nofsm    synthesis        n/a      n/a      n/a     n/a      n/a     18,034 um2   `partition_route`_
grt gla_lane, nofsm      global route     -33.7    -33.7    met     0        n/a     n/a          `partition_route`_
final gla_lane, nofsm    GDS              -9.0     -15.2    1 miss  0        0       n/a          `partition_route`_
eco gla_lane             GDS              +25.9    0        +3.8    0        n/a     n/a          `partition_route`_
signoff gla_lane, eco    full sign-off    +25.9    0        +3.8    0        0       10,778 um2   `partition_route`_
synth gla_gate, nofsm    synthesis        n/a      n/a      n/a     n/a      n/a     13,562 um2   `partition_route`_
grt gla_gate, nofsm      global route     +0.25    0        -3.2    0        n/a     n/a          `partition_route`_
final gla_gate, nofsm    GDS              +0.34    0        n/a     0        0       n/a          `partition_route`_
eco gla_gate             GDS              +7.9     0        -4.8    0        n/a     n/a          `gla_gate_signoff`_
signoff gla_gate, nofsm  full sign-off    -3.0     -3.0     -4.8    0        0       6,889 um2    `gla_gate_signoff`_
mutant survivors         mutants          n/a      n/a      n/a     n/a      n/a     n/a          `bench_and_mutants`_
tree gla_top, merge     clock tree       -447.7   n/a      -17.8   n/a      n/a     n/a          `gla_top_tree`_
tree gla_top, queue     clock tree       -420.3   n/a      -18.9   n/a      n/a     7,244 cells  `gla_top_tree`_
grt gla_top, queue      global, stopped  n/a      n/a      n/a     33,770   n/a     n/a          `gla_top_tree`_
place gla_top, keep-out detailed place   -2,651.2 -634,533 n/a     n/a      n/a     n/a          `gla_top_tree`_
grt gla_top, queue east global, stopped  -344.7   n/a      -24.3   99,515+  n/a     n/a          `gla_top_tree`_
place gla_top, join     detailed place   -2,688.3 -907,582 n/a     n/a      n/a     n/a          `gla_top_tree`_
eco gla_gate, SDC last  GDS              +11.6    0        -4.8    0        n/a     n/a          `partition_eco`_
eco gla_lane, SDC last  GDS              +25.9    0        +3.8    0        n/a     n/a          `partition_eco`_
eco-route gla_gate      detailed, halted n/a      n/a      n/a     n/a      539     n/a          `partition_eco`_
signoff gla_gate, eco 2 full sign-off    +15.3    0        -4.8    0        0       6,889 um2    `gla_gate_signoff`_
grt gla_top, M7 test    global, 5 iter.  n/a      n/a      n/a     34,956   n/a     n/a          `gla_top_queue`_
place gla_top, A        detailed place   -543.3   n/a      n/a     n/a      n/a     7,996 cells  `gla_top_queue`_
tree gla_top, B         clock tree       -84.0    n/a      -14.0   n/a      n/a     8,022 cells  `gla_top_queue`_
place gla_top, C        detailed place   -409.3   n/a      n/a     n/a      n/a     7,996 cells  `gla_top_queue`_
grt gla_top, D          global, stopped  -25.8    n/a      -131.3  3,772    n/a     n/a          `gla_top_queue`_
grt gla_top, E          global, stopped  +0.1     n/a      -59.4   863      n/a     n/a          `gla_top_queue`_
grt gla_top, F          global, stopped  +0.1     n/a      -84.8   2,321    n/a     7,996 cells  `gla_top_queue`_
grt gla_top, G          global, stopped  +0.1     n/a      -84.8   6,373    n/a     n/a          `gla_top_queue`_
grt gla_top, H          global, stopped  -16.2    n/a      -46.6   901      n/a     7,996 cells  `gla_top_queue`_
eco-route gla_gate      GDS              +11.6    0        -1.7    0        0       n/a          `partition_eco`_
eco-route gla_lane      GDS              +25.4    0        -0.6    0        0       n/a          `partition_eco`_
signoff gla_gate, route full sign-off    +15.3    0        +4.4    0        0       n/a          `partition_eco`_
eco-route gla_lane, TT  GDS              +25.4    0        -0.6    0        0       n/a          `partition_eco`_
signoff gla_lane, route full sign-off    +25.4    0        +3.7    0        0       10,778 um2   `partition_eco`_
signoff gla_lane, rec.  full sign-off    +25.4    0        +3.7    0        0       10,778 um2   `partition_eco`_
signoff gla_gate, rec.  full sign-off    +15.3    0        +4.4    0        0       6,889 um2    `partition_eco`_
tree gla_top, s7        clock tree       -32.3    n/a      -42.6   n/a      n/a     n/a          `gla_top_detour`_
grt gla_top, s7, 0.15   global, scratch  n/a      n/a      n/a     1,256    n/a     n/a          `gla_top_detour`_
grt gla_top, s7         global route     -53.3    -1,435   -61.5   0        n/a     n/a          `gla_top_detour`_
final gla_top, s7       GDS              -54.0    -3,537   -63.2   0        0       n/a          `gla_top_detour`_
signoff gla_top, s7 eco full sign-off    +3.9     0        -65.9   0        0       2,832 um2    `gla_top_signoff`_
flat, all levels, s7    flat timing      -30.3    -3,259   -41.4   n/a      n/a     n/a          `gla_top_signoff`_
tree gla_top, s8        clock tree       -29.2    n/a      -36.4   n/a      n/a     n/a          `gla_top_signoff`_
tree gla_top, s9        clock tree       -40.9    n/a      -52.7   n/a      n/a     n/a          `gla_top_signoff`_
grt gla_top, s9         global, failed   n/a      n/a      n/a     886      n/a     n/a          `gla_top_signoff`_
tree gla_top, s9b       clock tree       -48.7    n/a      -36.4   n/a      n/a     n/a          `gla_top_signoff`_
grt gla_top, s9b        global, failed   n/a      n/a      n/a     601      n/a     n/a          `gla_top_signoff`_
tree gla_top, s9c       clock tree       -25.7    n/a      -36.8   n/a      n/a     n/a          `gla_top_signoff`_
grt gla_top, s9c        global, failed   n/a      n/a      n/a     465      n/a     n/a          `gla_top_signoff`_
tree gla_top, s9d       clock tree       -41.4    n/a      -37.0   n/a      n/a     n/a          `gla_top_signoff`_
grt gla_top, s9d        global route     -108.0   -1,451   -35.0   0        n/a     n/a          `gla_top_signoff`_
tree gla_top, s11       clock tree       -7.6     n/a      -65.9   n/a      n/a     n/a          `gla_top_signoff`_
grt gla_top, s11        global route     -50.0    -1,493   -53.5   0        n/a     n/a          `gla_top_signoff`_
grid probe gla_top      floorplan        n/a      n/a      n/a     n/a      n/a     n/a          `gla_top_grid`_
place gla_top, base     detailed place   -63.1    -7,132   n/a     n/a      n/a     24,036 inst. `gla_top_base`_
tree gla_top, base      clock tree       -34.7    n/a      -39.5   n/a      n/a     n/a          `gla_top_base`_
grt gla_top, base       global route     -20.8    -241     -19.2   0        n/a     n/a          `gla_top_base`_
final gla_top, base     GDS              -76.6    -2,159   -45.5   0        0       n/a          `gla_top_base`_
eco gla_top, base       GDS              -36.2    -458     -43.6   0        0       n/a          `gla_top_base`_
signoff gla_top, base   full sign-off    -36.2    -140     -29.9   0        0       2,860 um2    `gla_top_base`_
bench time              bench            n/a      n/a      n/a     n/a      n/a     n/a          `bench_time`_
eco-route gla_top, 1st  GDS              -701.3   -1,191   n/a     0        0       n/a          `gla_top_eco_route`_
eco-route gla_top       GDS              -21.9    -292     n/a     0        0       17,342 cells `gla_top_eco_route`_
signoff gla_top, eco-rt timing checks    -32.3    n/a      -12.9   n/a      n/a     2,912 um2    `gla_top_eco_route`_
flat, all levels, base  flat timing      -30.6    -1,862   -29.9   n/a      n/a     n/a          `gla_top_base`_
flat, stitched, base    flat timing      -85.4    -20,052  -29.9   n/a      n/a     n/a          `flat_timing`_
tree gla_top, s12       clock tree       -34.2    n/a      -39.8   n/a      n/a     n/a          `gla_top_base`_
grt gla_top, s12        global, failed   n/a      n/a      n/a     0        n/a     n/a          `gla_top_base`_
eco-clock gla_top, 1st  GDS              -158.9   -1,877   n/a     0        0       n/a          `gla_top_eco_clock`_
eco-route on 1st clock  edit, stopped    -99.5    n/a      n/a     n/a      n/a     n/a          `gla_top_eco_clock`_
eco-clock gla_top, 2nd  GDS              -128.7   -2,838   -19.8   0        0       n/a          `gla_top_eco_clock`_
eco-clock gla_top, 3rd  GDS              -106.7   -954     -20.6   0        0       n/a          `gla_top_eco_clock`_
eco-route on 3rd clock  GDS              -42.1    -1,083   -18.4   0        0       16,669 cells `gla_top_eco_clock`_
signoff gla_top, s12    full, cut off    -33.7    -339     -3.2    0        not run n/a          `gla_top_eco_clock`_
eco-route gla_gate, s13 GDS              +11.6    0        n/a     0        0       n/a          `rebuild`_
signoff gla_gate, s13   full sign-off    +15.3    0        +3.7    0        0       6,889 um2    `rebuild`_
eco-route gla_lane, s13 GDS              +25.9    0        n/a     0        0       n/a          `rebuild`_
signoff gla_lane, s13   full sign-off    +25.9    0        +3.8    0        0       10,778 um2   `rebuild`_
place gla_top, s13      detailed place   -74.1    -6,507   n/a     n/a      n/a     n/a          `rebuild`_
tree gla_top, s13       clock tree       -21.0    n/a      -31.2   n/a      n/a     n/a          `rebuild`_
grt gla_top, s13        global route     -53.6    -831     -26.3   0        n/a     n/a          `rebuild`_
drt gla_top, s13        detailed route   n/a      n/a      n/a     n/a      3       n/a          `rebuild`_
bench, old RTL, s14     bench, failed    n/a      n/a      n/a     n/a      n/a     n/a          `status_events`_
bench+mutants, s14      mutants          n/a      n/a      n/a     n/a      n/a     n/a          `status_events`_
eco-route gla_gate, s14 GDS              +11.6    0        n/a     0        0       n/a          `status_events`_
eco-route gla_lane, s14 GDS              +25.9    0        n/a     0        0       n/a          `status_events`_
place gla_top, s14      detailed place   -11.5    -285     n/a     n/a      n/a     n/a          `status_events`_
tree gla_top, s14       clock tree       -39.5    n/a      -164.2  n/a      n/a     n/a          `status_events`_
grt gla_top, s14        global route     -65.9    -6,206   -147.8  0        n/a     n/a          `status_events`_
drt gla_top, s14        detailed route   n/a      n/a      n/a     n/a      2       n/a          `status_events`_
final gla_top, s14      GDS              -37.0    -132     -99.5   0        2       2,961 um2    `status_events`_
eco gla_top, s15        GDS              +4.3     0        -96.1   0        2       n/a          `status_events`_
eco-clock gla_top, s15  GDS              -173.0   -960     -115.9  0        0       n/a          `status_events`_
eco-route gla_top, s15  GDS              -40.7    -975     -40.1   0        0       2,972 um2    `status_events`_
signoff gla_lane, s15   full sign-off    +25.9    0        +3.8    0        0       10,778 um2   `status_events`_
signoff gla_gate, s15   full sign-off    +15.3    0        +3.7    0        0       6,889 um2    `status_events`_
signoff gla_top, s15    no decks         -38.5    -698     -33.9   0        0       2,641 um2    `status_events`_
flat, stitched, s15     flat timing      -85.8    n/a      -8.0    n/a      n/a     n/a          `status_events`_
eco-clock gla_top, s16  GDS              -173.0   -917     -115.9  0        0       n/a          `top_timing_mend`_
eco-route gla_top, s16  GDS              -41.8    -873     -6.3    0        0       n/a          `top_timing_mend`_
signoff gla_top, s16    timing only      -30.8    -267     -5.0    n/a      n/a     n/a          `top_timing_mend`_
eco-clock gla_top, s17  GDS              -159.1   -603     -50.8   0        0       2,917 um2    `top_timing_mend`_
eco-route gla_top, s17  GDS, trimmed     -7.1     -278     -10.8   0        0       2,938 um2    `top_timing_mend`_
signoff gla_top, s17    full sign-off    -0.7     -0.9     -2.6    0        0       2,608 um2    `top_timing_mend`_
flat, stitched, s17     flat timing      -86.2    n/a      +2.9    n/a      n/a     n/a          `top_timing_mend`_
eco-route gla_top, s18  GDS, pin buffers -2.2     -31      -13.0   0        0       2,948 um2    `top_timing_mend`_
signoff gla_top, s18    full sign-off    -3.2     -63.2    -2.2    0        0       2,618 um2    `top_timing_mend`_
flat, stitched, s18     flat timing      -71.4    -9,021   +0.2    n/a      n/a     n/a          `top_timing_mend`_
======================= ================ ======== ======== ======= ======== ======= ============ ====================

.. _synthesis: synthesis.rst
.. _floorplan_grid: floorplan_grid.rst
.. _lane_legalization: lane_legalization.rst
.. _gla_gate_place: gla_gate_place.rst
.. _floorplan_check: floorplan_check.rst
.. _bench_and_mutants: bench_and_mutants.rst
.. _gate_pipelining: gate_pipelining.rst
.. _partition_clock_tree: partition_clock_tree.rst
.. _gla_top_place: gla_top_place.rst
.. _flat_timing: flat_timing.rst
.. _partition_route: partition_route.rst
.. _gla_top_queue: gla_top_queue.rst
.. _gla_gate_signoff: gla_gate_signoff.rst
.. _gla_top_route: gla_top_route.rst
.. _top_merge: top_merge.rst
.. _gla_top_tree: gla_top_tree.rst
.. _partition_eco: partition_eco.rst
.. _gla_top_detour: gla_top_detour.rst
.. _gla_top_signoff: gla_top_signoff.rst
.. _gla_top_grid: gla_top_grid.rst
.. _gla_top_base: gla_top_base.rst
.. _bench_time: bench_time.rst
.. _gla_top_eco_route: gla_top_eco_route.rst
.. _gla_top_eco_clock: gla_top_eco_clock.rst
.. _rebuild: rebuild.rst
.. _status_events: status_events.rst
.. _top_timing_mend: top_timing_mend.rst

The "dev" run used a development netlist with the gate's ports and SRAMs,
before the gate's RTL synthesized. It is no part of the design. The top's
placement used views of the placed partitions with ideal clocks, so its
timing is an estimate, and its worst paths are the scan enable's (since
timed from the clock edge) and the output stage.
