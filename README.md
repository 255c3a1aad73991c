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

The design is not signed off: no level has been routed, and the top misses
1.0 GHz after placement.

## Targets and measured results

![The top level after placement](runs/ime_top_placed.png)

The top after placement (commit a23ce1d): eight lanes along the south edge with
the keep-out between lanes 3 and 4, each lane's bank pair above it, and the
scoreboard and release path at the north centre.

Figures come from placement, not from a routed layout, and every top-level
figure rests on the lane's placed abstract and on the banks' typical-only
Liberty, so they are estimates. "Not measured" means no run has produced the
figure yet.

| target | limit | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS, lane | 1.0 GHz | +33.7 ps after placement | lane_placement, e2c59e4 |
| rx_clk setup at SS, lane | 2.5 ns, both edges | +168.8 ps after placement | lane_placement, e2c59e4 |
| clk_core setup at SS, top | 1.0 GHz | -555.8 ps after placement (reset, key load and request paths) | top_placement, a23ce1d |
| clk_core insertion, skew | 600 ps, 100 ps | not measured (no clock tree) | |
| rx_clk insertion, capture spread | 200 ps, 30 ps | not measured (no clock tree) | |
| rx pin-to-D spread | 60 ps | 21.3 ps, ideal clock, placement estimate | lane_placement, e2c59e4 |
| release latency (bench) | 20 cycles | 17 cycles | bench latency run, 30d8b42 |
| line cycles scaled to 16 S-boxes (bench) | 55 cycles | 50 cycles (SBOX_COUNT 16) | bench workload run, 30d8b42 |
| lane utilization | 52% | 52.1% at floorplan with the 10% allowance, 46% placed | lane_placement, e2c59e4 |
| lane aspect (height over width) | 1:2 | 0.499 | lane_placement, e2c59e4 |
| routing layers | lane M6, top M7 | held by the floorplan check | lane and top placement |
| channels between partitions | 12 um | 10 um | top_placement, a23ce1d |
| SLVT share | 32% | 0 of 34,015 lane cells and 0 of 67,229 top cells (count of placed masters) | e2c59e4, a23ce1d |
| static IR drop | 3% (lane 1.0, top 2.0) | not measured | |
| lane cells | 26,000 planned, 52,000 ceiling | 35,148 | first synthesis, a23ce1d |
| top own cells | 15,000 planned, 30,000 ceiling | 52,017 (43,136 logic cells for the size check) | first synthesis, a23ce1d |
| sign-off | SIGNOFF PASS | lock, design, bench, mutants (top) and the early run pass; nothing else has run | CI |

## Closed and open

Closed: the full RTL at full size (8 lanes, 16 banks, 64 entries, 128-bit AXI,
two key slots), the reference model, the Murphi models of the messages and the
scoreboard pipeline, the self-checking bench (12 runs, all passing), the
four-state reset simulation, the constraints of both levels and modes, and
placement of both levels on their designed floorplans.

Open:

- Top-level timing after placement misses by 556 ps (top placement record under `runs/`).
- Clock trees, routing, GDS, hand-off views and the full `signoff run` at both
  levels have not been run.
- Three mutant survivors have no test yet (function record under `runs/`).
- SBOX_COUNT stays at 16, though 8 would come nearer the planned lane size;
  the top's own logic is 3.5 times its estimate (specification, Trial
  synthesis).
- The scan shift simulation through every chain, flat timing, the clock
  insertion, skew and spread scripts and coverage are not written yet.
- Counter mode tweaked by the address alone reuses keystream when a line is
  rewritten; the block has no write path or version number to prevent it.

## Tools

The project needs the `signoff` command installed on the machine: it is the
project's sign-off, and only its `SIGNOFF PASS` counts as signed off. It also
needs Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform (`FLOW_HOME`), Verilator, Icarus Verilog, Python 3 with pytest,
and rumur for the protocol models.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the four-state reset simulation, sign-off of lock, design and bench at both levels and mutants at the top, the lane flow through placement with its floorplan and placed-design checks, and the early sign-off of both levels |
| `make model` | the Murphi protocol models (outside CI) |
| `make bench` | every run of the top-level testbench |
| `make lane-floorplan lane-place`, `make top-floorplan top-place` | the flow of one level through placement (the top needs `make lane-abstract` first) |
| `make unit` | the unit benches |

Results go to `build/`, which is a link to a folder outside the checkout.
