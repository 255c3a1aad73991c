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

The lane is signed off: its full sign-off run ends in SIGNOFF PASS. The top
is not. It is routed to GDS on the signed-off lane and passes every layout
check, the netlist proofs, gate simulation, the bench, coverage and mutants,
and misses timing at 1.0 GHz, the clock limits and the slew limits (see
below). Placed timing at the slow corner is within 5% of the period at both
levels. The RTL is frozen at commit b112cd0.

## Targets and measured results

![The routed lane](runs/ime_lane_routed.png)

The routed lane (run lane_route): the receive region with its own capture
tree at the centre of the south edge, the pins to the top on the north edge.

![The routed top](runs/ime_top_routed.png)

The routed top (run top_route, b112cd0): the lane row on the south edge with
the keep-out between lanes 3 and 4, each bank pair above its lane, and the
M7 straps over all.

Figures name their run record under `runs/` and the commit the work tree sat
on. Top-level figures rest on the signed-off lane's routed timing views and
on the banks' typical-only Liberty, so they are estimates in
those parts. "Not measured" means no run has produced the figure yet.

| target | limit | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS, lane | 1.0 GHz | +33.8 ps routed, after one ECO round (sign-off: +33.8 ps) | lane_route_v2, 644f8bd; lane sign-off, b112cd0 |
| hold, lane, worst mode and corner | 0 ps | +2.0 ps by sign-off | lane sign-off (runs/signoff/ime_lane_run.txt), b112cd0 |
| rx_clk setup at SS, lane | 2.5 ns, both edges | +273.7 ps routed | lane_route_v2, 644f8bd |
| rx_clk insertion, lane | 200 ps | 162.1 ps at SS, 100.2 ps at FF, routed | measurements, b528e67 |
| rx capture spread, lane | 30 ps | 5.0 ps at SS, 4.1 ps at FF, routed | measurements, b528e67 |
| rx pin-to-D spread, lane | 60 ps | 16.4 ps at SS, 8.5 ps at FF, routed | measurements, b528e67 |
| clk_core insertion, top and lanes | 600 ps | 890.8 ps at SS (fails), 599.4 ps at FF, routed top; the lane alone 261.0 ps at SS against its 250 ps share | measurements, b528e67 |
| clk_core skew, top and lanes | 100 ps | 175.5 ps at SS, 151.1 ps at FF, routed top (fails) | measurements, b528e67 |
| clk_core setup at SS, top | 1.0 GHz | -24.8 ps placed (within the 5% target); -35.1 ps after the tree; -220.0 ps routed by sign-off (reset fan-out, lane 0 results and ready logic across tap register trees) | top_placement (v7) and top_route, b112cd0; top sign-off, b528e67 |
| hold, top, worst mode and corner | 0 ps | -23.8 ps func FF (release path), -47.0 ps reg_rdata output at FF, -140.4 ps shift FF (chain link from the cfg_clk tree into core_irq), routed, by sign-off | top sign-off (runs/signoff/ime_top_run.txt), b528e67 |
| release latency (bench) | 20 cycles | 18 cycles | bench latency run, b112cd0 (top sign-off) |
| line cycles scaled to 16 S-boxes (bench) | 55 cycles | 50 cycles (SBOX_COUNT 16) | bench workload run, b112cd0 (top sign-off) |
| coverage, lines and branches | 90% | 99.5% and 98.7% (sign-off coverage check) | top sign-off, b528e67 |
| lane utilization | 52% | 52.1% at floorplan with the 10% allowance, 49.1% routed | lane_route_v2, 644f8bd |
| lane aspect (height over width) | 1:2 | 0.499 core (die 144.99 x 73.44 um, core 142.83 x 71.28 um) | lane_route_v2, 644f8bd |
| channels between partitions | 12 um | 10 um | top_placement, a23ce1d |
| SLVT share | 32% | lane 159 of 35,633 cells (0.4%); top 570 of 59,816 (1.0%) routed | lane_route_v2, 644f8bd; measurements, b528e67 |
| static IR drop | 3% (lane 1.0, top 2.0) | lane 0.16% by sign-off; top 0.33% (VDD) by the flow's report, grid fed over its M7 straps | lane sign-off, b112cd0; top_route, b112cd0 |
| lane cells | 26,000 planned, corrected to 35,148 | 34,820 synthesized, 35,633 routed | lane sign-off, b112cd0; lane_route_v2 |
| top own cells | 15,000 planned, 30,000 ceiling | 51,156 synthesized, 59,816 routed (size check passes) | top sign-off, b528e67 |
| sign-off | SIGNOFF PASS | lane: SIGNOFF PASS, 26 checks; top: 25 checks pass, slack, clocks and electrical open (rows of `signoff/pending`), levels and record failed only on pending rows that are now removed | runs/signoff, signoff/pending; lane at b112cd0, top at b528e67 |

## Closed and open

Closed: the full RTL at full size (8 lanes, 16 banks, 64 entries, 128-bit AXI,
two key slots), frozen at b112cd0; the reference model and the Murphi models;
the self-checking bench (12 runs, all passing) with the sign-off coverage
and mutants checks passing; the four-state reset simulation; the scan shift
simulation through every chain with the DR-8 and SR-6 checks, on the routed
netlists of both levels; the constraints of both levels and modes, with the
inputs held in shift mode proved on the layout (`make check-shift-inputs`);
the lane through clock tree, routing, GDS and hand-off views per corner,
signed off; placed timing within 5% of the period at both levels (lane
+92.6 ps, top -24.8 ps at SS); the top through clock tree, routing (no
violation) and GDS on the signed-off lane, with a full sign-off run; the
clock budget and flat timing scripts.

Open:

- Top setup at SS: -220.0 ps routed by sign-off (726 endpoints). The
  synchronized core reset drives every synchronous reset of the top across
  1.3 mm in one cycle, lane 0's results cross the die to the intake, and the
  ready logic reads the line slots; the register trees under the spine's taps
  are matched in their means only, so leaves of two taps differ by up to
  148 ps (top route record).
- Top hold: -23.8 ps in functional mode at FF (release path), -47.0 ps on the
  register port's read data at FF, and -140.4 ps in shift mode at FF, by
  sign-off. The chains change clock tree between clk_core and cfg_clk
  without lockup latches, and the flow's hold repair stops at 10% of the
  cells. An ECO stage (`make top-eco`) repairs hold and slew on the routed
  database; its repair took shift hold to +10 ps by estimate on a copy of the routed
  top, but its detailed route stopped with DRT-1231 on a pin of a net it had
  not stripped, so no round has finished yet (top route record).
- clk_core insertion over top and lanes is 890.8 ps at SS against 600 ps,
  and skew 175.5 ps against 100 ps; 53 request registers sit 74.9 ps from the
  mean clock arrival against 50 ps, and 40 clock pins exceed the clock slew
  limit at TT. On the routed spine the taps' arrivals spread over 92 ps
  (452.5 to 544.9 ps at SS) where the tree's estimate had them within 8.4 ps, which a balance at the tree
  cannot see; an optional leaf balance (off) narrowed the leaves at the tree
  only (top route record).
- Slew: 735 pins over the limit at SS after routing. 295 receive ports meet
  their lane's pins with no buffer between, because the lanes stand 2 um
  from the die edge and a buffer there would sit tens of um away in a channel.
- Flat timing on the routed top equals sign-off on clk_core (-220.0 ps setup,
  -23.8 ps hold), but the relay exception names the lanes' core_rst_n pins,
  which flat timing does not accept as endpoints (rx clocks -380 to -575 ps
  there), and its worst shift-mode hold (-178.8 ps, the lanes' rx reset
  synchronizers) is not reconciled with sign-off's (measurements record).
- The scan_out false path in functional mode has a written reason but no
  proof or assertion (sign-off's exceptions note).
- DR-8 holds only when the tester asserts the resets before test_mode rises.
- Counter mode tweaked by the address alone reuses keystream when a line is
  rewritten; the block has no write path or version number to prevent it.
- Mutant survivors: five at the top and six in the lane, each argued in the
  coverage and mutants record to change no port; lane mutant 10 (the slot-1
  hash key's load condition) could be shown only by a lane unit bench, which
  has no such check yet.
- The lane's own flow constraints have the same reset-bypass paths under the
  reset bound that the top's had; the lane met timing with them, and its
  flow was not changed.

## Tools

The project needs the `signoff` command installed on the machine: it is the
project's sign-off, and only its `SIGNOFF PASS` counts as signed off. It also
needs Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform (`FLOW_HOME`), Verilator, Icarus Verilog, Python 3 with pytest,
and rumur for the protocol models.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the four-state reset simulation, sign-off of lock, design and bench at both levels with coverage and mutants at the top, the lane flow through placement with its floorplan, placed-design and scan checks, and the early sign-off of both levels |
| `make model` | the Murphi protocol models (outside CI) |
| `make bench` | every run of the top-level testbench |
| `make unit` | the unit benches |
| `make lane-floorplan lane-place lane-cts lane-grt lane-route lane-eco lane-final lane-abstract` | the lane from synthesis to GDS and its views (`LANE_VIEW_SOURCE=6_final`) |
| `make top-floorplan top-place top-cts top-grt top-route top-final` | the top, which reads the lane's views from `build/flow/ime_lane/views` |
| `make top-eco ECO_MODE=shift\|func ECO_SPEF=...` | a repair round on the routed top (slew, then hold of one mode), rerouted, before `top-final` |
| `make scan-lane scan-top scan-selftest` | the scan shift simulation on the flow's netlists |
| `make measure-lane measure-top flat-timing` | clock insertion, skew, rx spreads and SLVT share, and flat timing across the hierarchy |
| `make check-shift-inputs check-shift-inputs-selftest` | proof on the layout that the inputs held in shift mode reach only deselected scan D pins, and its self-test |

Results go to `build/`, which is a link to a folder outside the checkout.
