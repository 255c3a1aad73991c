# Pingo-IME

Pingo-IME is the inline-encryption read-return block of a mobile application
processor. Eight lane partitions (`ime_lane`) each capture one LPDDR5X
channel's returned lines on a 400 MHz forwarded clock (both edges), decrypt
them with AES-128 in counter mode and check a 64-bit GF(2^64) tag. The top
(`ime_top`) parks the plaintext in 16 SRAM banks, releases each line through a
64-entry scoreboard in per-ID order on a 128-bit AXI4 read-data channel, and
holds two key slots behind a register port. It is built in ASAP7 at 1.0 GHz.

The design is described in the *Pingo-IME specification*, its ports and
registers in the *Pingo-IME interface*, and the review findings with the tests
that cover them in the design review table, all under `doc/`. Integration
notes for the chip team are there too.

## Status

Not signed off. The lane built from the current sources is signed off:
the lane of `make signoff` run 6 (d5e28d7) ended in SIGNOFF PASS (28
checks, `runs/signoff/ime_lane_run6.txt`), and the lane's sources have not
changed since. The top's recording run on build `ime_top_c18` ended in
SIGNOFF PASS (29 checks, `runs/signoff/ime_top_run.txt`), but it stands
only for the constraints and views of 4d044e4. Since then the lane's views
carry the 150 ps limit on the edge at every lane input pin, the shift
constraints hold the resets static, the key broadcast is timed over two
cycles (below), and the top's clk_core tree is built differently (below).
No top database has been built and signed off on the current sources.

The key broadcast had resisted every physical fix: the relay's 192 key
wires run the 1.3 mm lane row in one cycle, and the sixth ECO pass
(`ime_top_c19a`) still failed setup there by -48.5 ps at SS (flat timing
-95.9 ps). Since 425d9c2 the lanes' load strobe passes one register more
than the key words, so the words have stood at the lane pins for a cycle
when a lane loads them. Their paths carry a two-cycle setup exception, which
an assertion in the RTL checks at every clk_core edge of every bench run
(seen failing in all 12 runs with the strobe moved back one stage). On
368388b the bench passes all 12 runs and the sign-off tool's bench, coverage
and mutants checks pass. The mutants check leaves six survivors, each of a
kind that the coverage record shows cannot reach the ports or, for the
scan_out gate, that the scan bench catches on the netlist; they were not
traced again.

`make signoff` from a clean checkout has not yet run to its end
(runs/signoff_build.rst): on the machine of run 6 the whole run takes about
14 hours, longer than a working session, and no build folder has yet
outlived one. Run 5 (f6b7afe) went furthest, into the top's second routed
ECO pass; run 6 (d5e28d7) reached the top's global route.

The top's registers hang under the clk_core spine's taps. A tap with more
than CLOCK_TAP_SINKS (600) register sinks gets several register buffers on
its own spine net, each with its own tree over a compact group of the
sinks, and the tree stage brings each register branch to its own lane's
pin arrival plus the lanes' mean insertion, after comparing the taps on an
estimate of the spine's routed layer (*Pingo-IME specification*, clk_core
tree; 2d33d5a, 6a0247f). No layout run has built this tree yet, so whether
the top's registers stay no later than the latest lane register, and the
clk_core insertion and skew over top and lanes within 600 and 100 ps, is
not measured on it. On the last routed top that was measured, run 5's
first routed ECO pass on the earlier tree, insertion and skew were over
their limits at the top's own registers (table below); the clock fix is
open until a routed top of the current flow measures it.

Release 1.0 has not been made (see "Closed and open").

![The routed top](runs/ime_top_eco_routed.png)

The routed top after the routed ECO stage and the wire ECO (build
ime_top_c18, abdde22 RTL, 5708ec5 flow), drawn by `make top-picture`: the
eight lanes (blue) along the south edge with the keep-out (hatched) between
lanes 3 and 4, each lane's bank pair (orange) above it, and the clk_core
spine (red) from the root at the north centre to one tap above each lane's
clock pin. Straps and signal wiring are left out.

## Targets and measured results

Figures name their run record under `runs/` and the commit the work tree sat
on. Top-level figures rest on the lane's routed timing views and on the
banks' typical-only Liberty, so they are estimates in those parts. "Not
measured" means no run has produced the figure yet.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 28 checks, on the lanes of `make signoff` runs 4, 5 and 6, the same figures (setup 0, hold +0.2 ps; the lock compared); the lane of run 3, before the clock gate change and the key check's reset guard: SIGNOFF FAIL, 25 checks passing | signoff_build record, runs/signoff/ime_lane_run6.txt (d5e28d7), runs/signoff/ime_lane_run5.txt (f6b7afe, lane inputs of 8b47539), runs/signoff/ime_lane_run4.txt (144fb91); runs/signoff/ime_lane_run3.txt, b6797cd |
| lane die | 10,650 um² | 140.67 x 71.28 um = 10,027 um², core 138.51 x 69.12 um | lane closure record, 5578dd4 |
| lane cells | about 33,000 planned (8 S-boxes) | 32,075 synthesized | lane closure record, abdde22 |
| clk_core insertion, lane | 180 ps budget | 178.6 ps at SS, 111.6 ps at FF, routed and extracted, before the ECO round | lane closure record, 5578dd4 |
| clk_core skew, lane | 100 ps | 35.2 ps at SS, 26.5 ps at FF (without derate; derated spread 62.8 / 41.6 ps) | lane closure record, 5578dd4 |
| rx_clk insertion, lane | 200 ps | 160.8 ps at SS, 98.3 ps at FF at the lane | lane closure record |
| rx capture spread | 30 ps | 3.8 ps at SS, 3.4 ps at FF | lane closure record |
| rx pin-to-D spread | 60 ps | 15.9 ps at SS, 8.1 ps at FF at the lane | lane closure record |
| lane utilization | 52% | 47.0% routed (cells over core, taps and fill left out) | lane closure record |
| release latency (bench) | 20 cycles | 19 cycles, worst over the rx phase sweep on every lane | bench latency run, runs/function.rst, 6a0247f |
| line cycles (bench) | 110 cycles with 8 S-boxes (55 scaled to 16) | 100 cycles on every lane, about 5.1 GB/s over eight lanes | bench workload run, runs/function.rst, 6a0247f |
| static IR drop | 3% per rail | top 0.76% (5.3 mV, SRAMs at 2 mW each), lane 0.18% (1.2 mV), 0.94% together | top sign-off of ime_top_c18 (build/signoff/c18_rec), 5708ec5; lane sign-off |
| top die | 190,000 um² | 1296.16 x 139.32 um = 180,580 um² | top closure record |
| top own cells | 45,000 by the size check (buffers and ties aside) | 42,862 at the first synthesis of the closure RTL | top closure record |
| clk_core setup at SS, top, placed | 1.0 GHz | +16.0 ps (ideal clocks) | top_spine, 921aef6 |
| clk_core setup at SS, top, routed | 1.0 GHz | met by sign-off at every corner in both modes after four ECO passes and the wire ECO (+11.7 ps at SS by the flow's timing); -229.7 ps (147 endpoints) on the spine build before them | top_eco (build ime_top_c18), 5708ec5 |
| hold, top, routed | 0 ps | every hold check passes by sign-off in both modes at SS, TT and FF, the reg_rdata outputs included (+6.8 ps at FF by the flow's timing) | top_eco (ime_top_c18), 5708ec5 |
| clk_core insertion, top and lanes | 600 ps | 590.1 ps at SS, 405.5 ps at FF, routed and extracted (627.2 ps at SS on the spine build before the ECO stage); `make signoff` run 5 after its first routed ECO pass: 615.8 ps at SS, over (FF not read) | top_eco (ime_top_c18), 5708ec5; signoff_build record (run 5), f6b7afe |
| clk_core skew, top and lanes | 100 ps | 89.6 ps at SS, 74.0 ps at FF without derate; derated spread 161.5 / 120.5 ps; run 5 after its first routed ECO pass: 106.8 ps at SS, over (derated 175.7 ps) | top_eco (ime_top_c18), 5708ec5; signoff_build record (run 5), f6b7afe |
| rx figures from the top's ports, every lane | 200 / 30 / 60 ps | insertion 191.8 to 192.1 ps SS, 115.8 to 115.9 ps FF; capture spread 3.8 / 3.4 ps; pin-to-D spread 21.0 to 22.1 ps SS, 10.6 to 11.2 ps FF; run 5 after its first routed ECO pass, SS: 192.4 to 192.8 ps, 3.7 ps, 19.9 to 22.0 ps | top_eco (ime_top_c18), 5708ec5; signoff_build record (run 5), f6b7afe |
| SLVT share, top | 32% | 2.1% (1,314 of 61,812 cells); run 5 after its first routed ECO pass: 1.6% (1,022 of 63,670) | top_eco (ime_top_c18), 5708ec5; signoff_build record (run 5), f6b7afe |
| flat timing across the hierarchy | no violation in either mode at SS and FF | not met. ime_top_c18: functional setup at SS -70.4 ps (TNS -6.5 ns) inside lane 7 behind slow edges at its key pins; functional at FF passes (setup +185.4 ps, hold +6.3 ps); shift hold -275.0 ps SS, -153.3 ps FF inside the lanes. ime_top_c19a (lane-pin split, resets held in shift, scan clock trim): functional setup at SS -95.9 ps (TNS -6.0 ns) inside lane 0 behind the key broadcast; FF passes (+228.2 / +6.3 ps); shift hold -52.6 ps SS, -76.0 ps FF, all at lane D pins that scan_en deselects | top_eco, measurements (ime_top_c18 at 5708ec5; ime_top_c19a at b3cb559) |
| edge at a lane input pin | 150 ps at SS (the views' max_transition since c58dba5) | ime_top_c18: 638 pins over, worst 1,350.5 ps; ime_top_c19a: 84 pins over by sign-off, worst 1,355.1 ps at lane 4's scan_in[1] (the 12 worst are scan_in pins) | measurements, sign-off of ime_top_c19a, b3cb559 |
| scan shift, every chain | all chains | 112 of 112 checks pass on the final netlists | top_eco (ime_top_c18), 5708ec5 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks, on ime_top_c18 with the constraints and views of 4d044e4 (`signoff/pending` empty); not signed off with the current constraints: ime_top_c19a fails electrical (slew at 84 lane pins), slack (setup -48.5 ps at SS), routing (12 M6 spacing violations beside the spine) and record, 26 checks passing | top_eco, runs/signoff/ime_top_run.txt, af6926e; runs/signoff/ime_top_c19a_run.txt, b3cb559 |

The routed lane of an earlier build (run lane_route) is drawn in
`runs/ime_lane_routed.png`.

## Closed and open

Closed in the closure round: SBOX_COUNT 8 with the 114 ns return contract
and its early-return cases in the bench; the reset relay tree, the lane
result relays and the scan_out gates in RTL, with unit benches that catch
every earlier mutant survivor and the sign-off tool's bench, coverage and
mutants checks passing; the lane rebuilt and signed off; a buffer beside
every top port, each receive buffer under its lane pin (the rx figures pass
from the top's ports on every lane at both corners); lockup latches at the
top; the top's die within its goal; the spine routed on M6 and M7 under a
rule the deck allows (spine build); hold repair after the tree that runs;
repair of slew and setup on the global routes; `make handoff`, `make
top-picture` and `make signoff` (the last not run end to end).

Closed on the spine build by the routed ECO stage (top_eco record,
ime_top_c15): clk_core insertion (590.1 ps at SS) and skew (89.6 ps) over
top and lanes at both corners, by the spine's buffers in their SLVT flavour
and a buffer after each early branch; setup and hold by sign-off in both
modes at every corner, the reg_rdata outputs included; slew at every pin
and corner (666 pins over before), the long clock roots included; port
skew and clock-pin slew.

Closed by the wire ECO on that routing (top_eco record, ime_top_c18): the
last routing violation, where key_load_hash[33] ran 64 nm from the spine's
96 nm M6 wire (the layer's table asks 72 nm). The detailed router reads an
already routed spine at the default width, so it had reported that place
clean through three routes; `make top-eco-wire` ran the net straight on its
own track. The top's sign-off then passed every check, with the constraints
and views of 4d044e4. `make handoff` has
been run on this database.

Added since, and run on the sixth pass (top_eco record, ime_top_c19a):
the lanes' views carry the 150 ps input limit, so that repair and sign-off
see the edge at a lane pin; the spine clearance check (`make
spine-clearance`), seen failing on the fourth pass's routing and clean on
the wire ECO's, and the route step's clearance rounds that draw the nets it
names again under a wider spacing; the resets held static in shift mode,
with the scan benches checking it in every shift; the tap balance's trim of
each lane's scan_clk delay chain, which took the spread of scan_clk over
top and lanes in shift mode from 401.6 to 187.2 ps at SS; the lane's ECO
route in attempts after DRT-1231; `make signoff` resuming from stamps.

Added since, not yet run on a routed top: the key broadcast over two
cycles (425d9c2), with its assertion and exception; the lanes' scan flop D
pins out of the shift checks in flat timing, since SE deselects them
(their cells' function reduces to SI); the spine drawn again in every ECO
route attempt and clearance round, since the router reads an already routed
spine at the default width (5073ab8); a clearance round bounded to 20
iterations that writes no database when it ends with violations
(2530d49); the lane ECO's shift round with scan_en free, so that it times
the registers behind the keystream store's clock gates (510467e); the
global route's new sessions after a stop of the repair (e8f2a8c, 144fb91);
a digest for the top's stages before the routed ECO stage that leaves out
that stage's own scripts, so that a change to the routed ECO alone resumes
`make signoff` at its first pass (e915efa); the key load strobe's second
register as one copy per lane beside the lane's pins (8308e74, measured on
run 5's global routes); the lane's sign-off beside the top's stages in
`make signoff` (f6b7afe); the split of a tap over 600 register sinks into
groups with their own trees (2d33d5a), and the tree stage's balance of each
register branch to its own lane's pin plus the lanes' mean insertion, with
the taps compared on an estimate of the spine's routed layer (6a0247f).

Open:

- No top database has been built and signed off on the current sources, so
  the fixes above are unmeasured there: setup into the lanes behind the key
  broadcast (-48.5 ps by sign-off and -95.9 ps flat on ime_top_c19a, before
  the two-cycle exception), slew at 84 lane pins on ime_top_c19a (the
  scan_in nets, which that pass's func round left whole; a clean-checkout
  placement had every lane data pin within 150 ps), the spine clearance,
  and flat timing in shift mode (-52.6 ps at SS and -76.0 ps at FF on
  ime_top_c19a, all at lane D pins that scan_en deselects).
- clk_core insertion and skew over top and lanes, and the requirement
  that no top register be clocked later than the latest lane register: not
  met on the last routed top that was measured (run 5's first routed ECO
  pass, 615.8 and 106.8 ps at SS at the top's own registers), and not
  measured on the tree that the current flow builds (split taps, each
  register branch brought to its own lane; 2d33d5a, 6a0247f), which no
  layout run has built yet.
- `make signoff` from a clean checkout (runs/signoff_build.rst) has not
  reached its end: the whole run takes about 14 hours on run 6's machine
  (the stage times are in the record), and no build folder has yet
  outlived a working session, so no run has yet gone from a clean checkout
  to the top's sign-off.
- DR-8 holds only when the tester asserts the resets before test_mode rises
  (a test-program requirement in the integration notes). Counter mode
  tweaked by the address alone reuses keystream on a rewritten line (an
  integration note for the write path).
- The copy of the cfg_clk mux made by timing repair has a slash in its flat
  name, and SPEF read back warns on it (15 warnings a corner in make handoff); the top's Liberty
  views are written with those connections unannotated.

## Release 1.0

Release 1.0 has not been made. It needs SIGNOFF PASS at both levels from
`make signoff` on a clean checkout, the project's scripts passing, and
`signoff run ... --release` at each level. The lane built from the current
sources is signed off (run 5), the top built from them is not, flat timing
is unmeasured on them, and no run of `make signoff` has reached its end
(runs/signoff_build.rst). The lane takes 68 to 96 min, the top's flow to
its global route about 1.5 hours, and its detailed route and two ECO
passes several hours more; a run that stops resumes from its stamps.
When the release is made, this section will name the release commit and its
run record under `runs/`.

## Tools

The project needs the `signoff` command installed on the machine: it is the
project's sign-off, and only its `SIGNOFF PASS` counts as signed off. It also
needs Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform (`FLOW_HOME`), KLayout for the layout picture, Verilator, Icarus
Verilog, Python 3 with pytest, and rumur for the protocol models.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the four-state reset simulation, sign-off of lock, design and bench at both levels with coverage and mutants at the top, the lane flow through placement with its floorplan, placed-design and scan checks, and the early sign-off of both levels |
| `make model` | the Murphi protocol models (outside CI) |
| `make bench` | every run of the top-level testbench |
| `make unit` | the unit benches |
| `make lane-floorplan lane-place lane-cts lane-grt lane-route lane-eco lane-final lane-abstract` | the lane from synthesis to GDS and its views (`LANE_VIEW_SOURCE=6_final`) |
| `make top-floorplan top-place top-check top-cts top-grt top-route top-final` | the top, which reads the lane's views from `build/flow/ime_lane/views`; `top-check` holds the top's floorplan (keep-out on every layer, macro orientation, pin sides, channels, port buffers, routing layers) and runs in `make signoff`, not in CI, because a top floorplan needs the top's synthesis and the lane's views |
| `make top-eco` | the routed ECO stage of the top, before `top-final`: the tap balance (spine buffers to SLVT, delay after early branches), then a repair round (long clock wires, slew, hold) in shift and in func mode, each on the extracted parasitics of the routing (`ECO_SPEF`), then one detailed route, which draws the spine again with the nets it routes, and its spine clearance rounds (nets that the clearance check names are drawn again under a wider spacing beside the spine; a round that ends with routing violations keeps the route's database, and the nets still named fail the checks); it reads the lane's spread from `make measure-lane CORNER=slow` |
| `make top-eco-vt` | a threshold-only ECO on the routed top for the last setup misses (no cell moves, no wire changes), then fill; it stops on any change other than a threshold swap |
| `make top-eco-wire ECO_WIRE_EDITS=FILE` | nets drawn again on the routed top by a committed edit list (under `flow/ime_top/eco_wire/`), for a last violation that the router reports clean; each statement to be removed must be in the routing, so a list made for one database cannot change another; then fill |
| `make top-fill` | fill and the route stage's outputs after a route step of `top-eco` run on its own |
| `make top-tap-report` | each tap's arrival at its lane pin and its slew at SS, TT and FF on the final database |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and the project's scripts (`scripts/signoff_build.sh`); fails when any fails; started again on the same inputs, it resumes at the first stage that has not ended well (`make signoff-clean` removes its stamps) |
| `make handoff` | the hand-off views of both levels from their final databases (GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC per mode) and a manifest, into `build/handoff` |
| `make top-picture` | the layout picture of the routed top (lanes, banks, keep-out and clock spine) |
| `make scan-lane scan-top scan-selftest` | the scan shift simulation on the flow's netlists |
| `make measure-lane measure-top flat-timing` | clock insertion, skew, rx spreads and SLVT share, and flat timing across the hierarchy |
| `make spine-clearance` | every wire of the routed top at its drawn width against the spine's 96 nm wires and the layers' spacing table, which the detailed router does not read on an already routed spine |
| `make check-shift-inputs check-shift-inputs-selftest` | proof on the layout that the inputs held in shift mode reach only deselected scan D pins, and its self-test |

Results go to `build/`, which is a link to a folder outside the checkout.
