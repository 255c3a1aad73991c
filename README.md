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

The lane is signed off: its recording sign-off run on the closure build ends
in SIGNOFF PASS (27 checks). The top is not. The closure RTL (8 S-boxes,
reset relay tree, result relays, scan_out gates) is frozen at abdde22 and
passes the bench, the unit benches, coverage and mutants; the top was built
again on it and on the new lane, with a buffer beside every port, the relay
spots, the new spine and lockup latches, and routed without violations (see
the top closure record); its recording sign-off run passes 24 checks. What is
open is listed below and in `signoff/pending`.

## Targets and measured results

![The routed lane](runs/ime_lane_routed.png)

The routed lane of an earlier build (run lane_route): the receive region
with its own capture tree at the centre of the south edge, the pins to the
top on the north edge.

![The routed top](runs/ime_top_routed.png)

The routed top of the closure build (run top_closure, abdde22 RTL, fce058a
flow): the lane row on the south edge with the keep-out between lanes 3 and
4, each bank pair above its lane, and the M7 straps over the logic band.

Figures name their run record under `runs/` and the commit the work tree sat
on. Top-level figures rest on the lane's routed timing views and on the
banks' typical-only Liberty, so they are estimates in those parts. "Not
measured" means no run has produced the figure yet.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks (setup 0 at the lockup latches, hold +2.4 ps) | lane closure record, runs/signoff/ime_lane_run.txt, bf81233 |
| lane die | 10,650 um² | 140.67 x 71.28 um = 10,027 um², core 138.51 x 69.12 um | lane closure record, 5578dd4 |
| lane cells | about 33,000 planned (8 S-boxes) | 32,075 synthesized | lane closure record, abdde22 |
| clk_core insertion, lane | 180 ps budget | 178.6 ps at SS, 111.6 ps at FF, routed and extracted, before the ECO round | lane closure record, 5578dd4 |
| clk_core skew, lane | 100 ps | 35.2 ps at SS, 26.5 ps at FF (without derate; derated spread 62.8 / 41.6 ps) | lane closure record, 5578dd4 |
| rx_clk insertion, lane | 200 ps | 160.8 ps at SS, 98.3 ps at FF; from the top's ports 192.7 ps at SS (each lane, global route) | lane closure record; top closure record |
| rx capture spread | 30 ps | 3.8 ps at SS, 3.4 ps at FF | lane closure record |
| rx pin-to-D spread | 60 ps | 15.9 ps at SS, 8.1 ps at FF at the lane; 20.9 ps from the top's ports | lane closure record; top closure record |
| lane utilization | 52% | 47.0% routed (cells over core, taps and fill left out) | lane closure record |
| release latency (bench) | 20 cycles | 19 cycles | bench latency run, abdde22 |
| line cycles (bench) | 110 cycles with 8 S-boxes (55 scaled to 16) | 100 cycles | bench workload run, abdde22 |
| top die | 190,000 um² | 1296.16 x 139.32 um = 180,580 um² | top closure record |
| top own cells | 45,000 by the size check (buffers and ties aside) | 42,862 at the first synthesis of the closure RTL | top closure record |
| clk_core setup at SS, top | 1.0 GHz | +3.0 ps placed (within 5%); -41.6 ps after the tree | top closure record |
| clk_core setup at SS, top, routed | 1.0 GHz | -238.6 ps by sign-off (133 endpoints in the request intake) | top sign-off, runs/signoff/ime_top_run.txt |
| hold, top, routed | 0 ps | -54.4 ps func FF, -25.2 ps reg_rdata output FF, -135.6 ps shift SS, by sign-off | top sign-off |
| clk_core insertion, top and lanes | 600 ps | 777.2 ps at SS (fails), 539.7 ps at FF, routed and extracted | top closure record |
| clk_core skew, top and lanes | 100 ps | 160.3 ps at SS, 135.7 ps at FF without derate (fails); derated spread 247.5 / 194.5 ps | top closure record |
| rx figures from the top's ports, every lane | 200 / 30 / 60 ps | insertion 191.8 to 192.1 ps SS, 115.8 ps FF; capture spread 3.8 / 3.4 ps; pin-to-D spread 21.1 to 22.1 ps SS, 10.6 to 11.2 ps FF | top closure record |
| SLVT share, top | 32% | 1.1% (588 of 53,332 cells) | top closure record |
| sign-off, top | SIGNOFF PASS | not signed off: 24 checks pass; slack, clocks and electrical open and drc failed (rows of `signoff/pending`) | top sign-off, runs/signoff/ime_top_run.txt, b4f1049 |

## Closed and open

Closed in the closure round: SBOX_COUNT 8 with the 114 ns return contract
and its early-return cases in the bench; the reset relay tree, the lane
result relays and the scan_out gates in RTL, with unit benches that catch
every earlier mutant survivor and the sign-off tool's bench, coverage and
mutants checks passing; the lane rebuilt without its clk_core mux, with
clock gates at the last level of its tree (178.6 ps routed at SS against the
180 ps budget), lockup latches and the reset bypass out of its flow's reset
bound, and signed off; a buffer beside every top port, each receive buffer
under its lane pin (the rx figures pass from the top's ports on every lane);
lockup latches at the top; the scan shift simulation through the new
chains; the top routed on the new lane without violations inside its die
goal; an ECO stage that strips every net near a changed cell and retries on
DRT-1231 (no DRT-1231 has come up to exercise the retry), and `make
signoff`; flat timing accepts the relay exception (0 constraint warnings).

Open:

- Top setup at SS, -238.6 ps by sign-off on 133 endpoints in the request
  intake (lane allocation into the line-interval timers), and -21.7 ps of
  recovery on core_rst_n into its synchronizer across the die.
- Top hold, -54.4 ps in functional mode at FF and -135.6 ps in shift mode at
  SS, and the register port's read data output hold (-25.2 ps at FF). The
  ECO stage repairs these on the routed database; its round on this
  database had not finished when this was written.
- clk_core insertion 777.2 ps at SS against 600 ps and skew 160.3 ps against
  100 ps. The lanes' pins are reached 480 to 550 ps after the port against
  the 340 ps budget for port, mux, spine and tap, because the spine's trunk
  is routed on M4 and M5 at single width: the global router has one layer
  range for all clock nets, and held to M6 and M7 it took the register
  trees there too and stayed in overflow. The tap balance stage was not run
  on this database. Port registers sit 66.3 ps from the mean (50 ps), and 9
  clock pins exceed 60 ps of slew at TT.
- DRC: 8 markers of M6.W.3 at the spine root, where the spine's
  double-width rule gives vertical M6 shapes an even multiple of the
  minimum width, which the deck forbids.
- Slew: 611 pins over 0.32 ns at SS, the worst on the scan_en buffer chain,
  which the repair built as a chain of about 60 buffers across the die.
- Flat timing on the routed top: functional SS equals sign-off's setup
  (-238.6 ps); shift hold reads -186.2 ps at FF inside the lanes (rx to
  clk_core synchronizer inputs, clocked through the top's scan_clk tree and
  the spine). The lanes' views carry no arc at their reset pins, so the
  removal checks of the lanes' reset synchronizers in shift mode are seen
  by flat timing only.
- DR-8 holds only when the tester asserts the resets before test_mode rises
  (a test-program requirement in the integration notes). Counter mode
  tweaked by the address alone reuses keystream on a rewritten line (an
  integration note for the write path).
- `make signoff` has been dry-run and run in parts, not end to end. Its
  scan shift step passes on the routed databases (top 112 checks, lane 26).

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
| `make top-eco ECO_MODE=shift\|func ECO_SPEF=...` | a repair round on the routed top (slew, then hold of one mode), rerouted, before `top-final` |
| `make top-tap-balance` | the taps balanced again on extracted parasitics after routing |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and the project's scripts; fails when any fails |
| `make handoff` | the hand-off views of both levels from their final databases (GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC per mode) and a manifest, into `build/handoff` |
| `make top-picture` | the layout picture of the routed top (lanes, banks, keep-out and clock spine) |
| `make scan-lane scan-top scan-selftest` | the scan shift simulation on the flow's netlists |
| `make measure-lane measure-top flat-timing` | clock insertion, skew, rx spreads and SLVT share, and flat timing across the hierarchy |
| `make check-shift-inputs check-shift-inputs-selftest` | proof on the layout that the inputs held in shift mode reach only deselected scan D pins, and its self-test |

Results go to `build/`, which is a link to a folder outside the checkout.
