# Jongsong-QPS

Jongsong-QPS is one multi-stream query pipeline of a data-center analytics
offload chip. It takes tagged 256-bit chunks of eight interleaved streams from
the DMA engine on AXI4-Stream, filters, sorts and aggregates them in a chain of
four identical hardened slices (`qps_slice`), and hands them to the result
writer at one chunk per cycle, 256 Gb/s at 1.0 GHz. Flow control is a stall
vector with one bit per stream. The design is built in ASAP7 as two levels,
the slice and the L-shaped top `qps_top`, which the chip places eight times,
with 25 two-port 128 x 64 register-file macros in all.

![qps_top: four slices, the queue register files and the pin groups on the notch](runs/pictures/qps_top.png)

The picture shows the routed `qps_top` of a fresh build of commit
`8283f30`, drawn by `scripts/layout_picture.py` (`make pictures`), which
leaves out wires and straps. The slices are blue, the queue register files orange, the standard
cells grey and the signal pins red.

## Release 1.0

Release 1.0 is commit `e3fafcd`, whose clean `make signoff` gave the
figures below: both levels built from a fresh clone with an empty `build/`
and signed off (`runs/signoff_01_clean.rst`). Both whole `signoff` runs end
in SIGNOFF PASS (slice 28 checks, top 29, among them `levels` and `goals`)
and are recorded in `runs/signoff.csv`, and every own check passes. Once flat
timing had passed, commit `1e22bc5` emptied `signoff/pending`, and
`signoff run signoff/<level>.toml --release` on the same build ended in
SIGNOFF PASS (29 checks) for the slice and SIGNOFF PASS (30 checks) for the top. The commits
after `e3fafcd` up to `8283f30` change only `signoff/pending`, documents and
run records.

## Release 1.0.1

Release 1.0.1 is commit `9afa5ac`. One `make signoff` from a fresh clone of
it, with an empty `build/`, ended after 2 h 21 min on a machine of 15 cores,
and both of its sign-off runs, run with `--release`, ended in SIGNOFF PASS
(slice 29 checks, top 30), each figure equal to those of release 1.0 in
`runs/signoff.csv`; every own check passed (`runs/signoff_04_release.rst`).

The commits after `8283f30` change no RTL, constraint or Tcl stage of
either level. The detailed routing stages run at more threads, which was
shown to give the same databases byte for byte. What changed since 1.0:

- The top's Liberty views give `clk` a min and max clock tree path equal to
  the whole latency to the registers, the slices' own insertion included.
  `write_timing_model` wrote only the part up to a slice pin
  (`runs/top_13_clock_latency.rst`). The definition is in
  `doc/integration.rst` (Clock), and `make model-check` compares the views
  with the flat timing run's latency at SS and FF within 10 ps.
- `make atpg` gives the stuck-at results of both levels (`doc/test.rst`,
  Fault coverage) and is part of `make signoff`. `make atpg-top-sim`
  simulates the top's first patterns through the real chains of the top and
  its four slices. Three patterns matched (127,969 scan-out bits) and the
  flipped-bit case failed at its bit.
- The three surviving mutants are named and argued in `doc/test.rst`
  (Mutation check). The drain rule in `doc/interface.rst` (Dispatcher) now
  says how `wr_stall` samples taken in reset count.
- The release check of 1.0 was repeated from a fresh clone of `8283f30`
  (build A, `runs/signoff_02_release_check.rst`). Both levels came out with
  the figures of 1.0 exactly, the slice's sign-off run and, later, the
  top's ended in SIGNOFF PASS, and `signoff run signoff/qps_slice.toml
  --release` on the slice ends in SIGNOFF PASS (29 checks).
- `make signoff` runs `scripts/signoff_build`, which puts work that reads
  only finished products beside the next step and times every step with its
  threads into `build/signoff/times.txt`. The slice routes at 14 threads and
  the top at 12 (`runs/signoff_03_build_time.rst`).
- CI runs its function checks beside the slice's flow and took 17.6
  minutes on a fresh clone (time by step under Use).
- `make views` wrote the top's views from the sign-off parasitics of build
  A, and `make model-check` passed on them as a whole, its small case
  failing (`runs/signoff_03_build_time.rst`).

A whole `make signoff` from a fresh clone took longer than a working session
before: build A's slice took 3 h 55 min to its views and its top 77 minutes
to its GDS. With the routing thread counts and the new order, the release
build of 1.0.1 took 8,478 s (2 h 21 min) on its machine. The machine of
`runs/signoff_03_build_time.rst` took 1.89 times as long to route the same
slice alone, so the build scales to about 4 h 27 min there, within the 5-hour aim;
the scale comes from detailed routing, 60% of the build, and the rest may
scale differently (`runs/signoff_04_release.rst`).

## Release 1.1 (in progress)

Release 1.1 adds spare cells to both levels and a metal-only ECO stage that
uses them. The plan is in `doc/plan.rst` (Spare cells): clusters of 12
low-Vt spares (NAND2, NOR2, inverters, a buffer, AOI21, OAI21, AOI22, XOR2
and a scan flip-flop) and one tie cell, 48 in the slice on an 8 x 7 grid and
19 at the top where its logic is and along the chain round the L's corner.
They are inserted after global placement, locked and held `dont_touch`, and
`make spares-check` holds both final databases to the plan. The spare
flip-flops are on no chain; in the slice they hang on clock leaves, and at
the top 12 do and 7, far from any leaf, have their clock tied low.

A development build of both levels with the spares signed off with
`--record` (`runs/spares_01_development.rst`), and `runs/signoff.csv` holds
its figures: slice SIGNOFF PASS with setup +0.021 ps, hold +3.9 ps,
6,353.7 um2 and 49.08 mW (1.0.1: +4.4 ps, +1.1 ps, 6,282.0 um2, 48.96 mW);
top SIGNOFF PASS with setup +33.2 ps, hold +18.0 ps, 1,557.9 um2 and
234.9 mW (1.0.1: +39.5 ps, +4.3 ps, 1,524.4 um2, 234.4 mW). Every own check
passed on that build. The spares are 1.65% of the slice's cells (576 of
34,820) and 2.0% of the top's (228 of 11,379), tie cells aside.

`make slice-eco-metal` applies an edit file of spare connections to the
final slice without adding, removing, moving or resizing a cell, routes only
the touched nets and writes a variant beside the release's database. Its
rehearsal put a spare buffer into the slice's worst hold path: 0 cells
added, 3 nets rerouted, the path's hold from +3.9 to +26.3 ps, and every
check of the groups logic, timing, layout and decks passed, `[frozen]`
among them (`runs/eco_01_rehearsal.rst`).

Release 1.1 is not yet built. One `make signoff` from a fresh clone of
`a199ef5` built the slice and signed it off under `--release` with every
figure of the development build (SIGNOFF PASS, 29 checks), and the slice's
ATPG and pattern simulation passed. The top was stopped in detailed routing:
the machine took 2.1 times as long as the development build's for every
slice stage, and the rest of the top would have ended after the session
(`runs/signoff_05_release_slice.rst`). Release 1.0.1 stays buildable from
commit `9afa5ac`.

## Flow control after release 1.1

The commits after `a199ef5` change the flow control of both levels
(`qps_stall_buffer`, `qps_dispatcher` and `qps_top`) and its documents. These
changes have not been laid out yet, so no release holds them, and the figures
of this section come from RTL runs.

- A stream that the writer stalled one cycle in every 4 to 15 got no chunk
  out while the other streams filled the chain. Its stored chunks could
  leave a slice only through a free slot that reached the slice in a cycle in
  which the stream was not blocked, and the dispatcher sent free turns only
  after eight quiet `wr_stall` samples. Now, while any stream is ready in a
  slice, every slot carries a stored chunk and the arriving chunk is stored
  in its place, streams that waited blocked go first, and the dispatcher
  sends no free turns but gives a claim to a held stream that it passes over
  (`doc/interface.rst`, Stall store and Dispatcher).
- `up_stall` of a slice is loaded with `dn_stall` or a backlog of two or
  more, and no longer holds the two cycles of stall history. After the
  writer releases a stream, its first chunk leaves `m_axis` 54 cycles later,
  not 62. The store bound becomes 2 + 14 = 16 (`doc/plan.rst`, Stall
  budget), and the bench measures at most 15 and 14 at the ports.
- New bench cases, each failing on the RTL of `a199ef5` where it tests the
  fault: `wr_stall_periodic` (`make stall-periodic-bench`, stream 2 stalled
  one cycle in every P for P = 4 to 24: 711 to 783 chunks in each 6,000-cycle
  window and a longest wait of 35 to 75 cycles, where the old RTL gave none
  for P = 4 to 13 and 15), `stall_release`, `store_bound` and `fair_writer`.
  The lead-cycle checker asserts the store's round-robin bound
  (`lead_store_wait`).
- `signoff run --only lock,design,bench,coverage,mutants` passes at both
  levels on this RTL: mutants 30 of 30 and 19 of 20 (top), 28 of 30 and 20
  of 20 (slice), 100% of lines and branches. The Murphi models follow the
  new rules and pass (`doc/protocol_models.rst`).
- The slice with this RTL, built from a fresh clone of `ae426a3` to global
  routing, gives setup +4.2 ps and hold +3.1 ps at FF with no overflow,
  against +5.1 ps and +1.2 ps for the release's RTL, with 2,687 hold buffers
  against 1,593 (`runs/stall_01_slice_grt.rst`). After placement its worst
  path ran from the stall buffer's backlog to a register file's read
  address (-6.7 ps with ideal clocks), which repair after the tree cleared.
  It was not routed in detail. The top placed with the new dispatcher kept
  +2.1 ps on the queue read (occupancy, dispatcher choice, register file
  address), where the release RTL keeps +98.7 ps. With the choice written
  as four candidate sets searched side by side, which Yosys proved equal,
  it keeps +25.5 ps.

## Targets and results

Figures are those of the clean build (commit `e3fafcd`) unless a row names
another run. The release build of 1.0.1 (commit `9afa5ac`) gave the same
sign-off figures and own-check results (`runs/signoff_04_release.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, functional | 1.0 GHz at SS, 30 ps setup and 8 ps hold uncertainty, 5% OCV | slice: setup +4.4 ps, hold +1.1 ps; top: setup +39.5 ps, hold +4.3 ps, port registers within 26.8 ps of their mean; flat across both levels: setup +7.1 ps, hold +5.6 ps | `signoff run` of each level; `scripts/flat_timing.tcl` |
| Clock, shift | 100 MHz | slice: setup +9.0 ns, hold +1.1 ps; top: setup +0.90 ns, hold +4.3 ps; flat hold +5.6 ps | `signoff run` of each level; flat timing |
| Throughput | one chunk per cycle (`bench_chunks_per_kcycle` at least 1000) | 1000 chunks per 1000 cycles over a 2000-cycle window, all eight streams sorting | bench `+test=workload` under `signoff` |
| Size | 24,000 cells per slice and 17,000 in the top (estimates), 25 macros | slice 29,493 cells at synthesis, top 5,911, within the ceilings of 48,000 and 34,000; 25 macros | `signoff` size check; `doc/plan.rst` (Targets) |
| Outline | slice at most 15,300 um2, top at most 118,700 um2 of bounding box | slice 122.742 x 120.690 um, 14,814 um2; top 415.830 x 277.220 um with a 166.332 x 124.749 um notch, 115,276 um2 | `signoff` goals check |
| Utilization | slices 54%; top channels at most 12 um | slice 56.1% routed, inside the 54% +/- 4 that `scripts/targets.tcl` holds it to; channels at most 11.98 um | `scripts/targets.tcl` |
| Vt | SLVT at most 32% of cells | slice 19.6%, top 12.8%, 19.1% of all 147,927 cells | `scripts/targets.tcl` |
| IR drop | at most 3% per rail at 1.25 times peak, shared 0.6% (slice) and 1.8% (top) at peak | slice VDD 0.41%, VSS 0.38%; top VDD 1.33%, VSS 1.58%; summed at 1.25 x peak VDD 2.18%, VSS 2.46% | `signoff` ir check; `doc/grid.rst` (Peak workload) |
| Power | (no limit) | 234.4 mW for `qps_top` on the peak workload, 48.96 mW a slice, register files at their Liberty figure | `signoff` power check; `doc/grid.rst` |
| Stall | sender stopped within 4 cycles on every hop | assertions at every slice port and the `m_axis` check hold in all twelve bench runs | bench under `signoff` |
| Lead cycle | stream decode, stall lookup and empty-chunk test in the cycle that metadata leads data | checked on every transfer of all 12 bench runs in each slice (`make lead-cycle-bench`), each check fails on a one-cycle-late copy (`make lead-cycle-case`); worst setup into the result registers at SS: free test +597.9 ps, stream decode +731.2 ps, stall lookup +397.3 ps | `doc/plan.rst` (Lead cycle); `scripts/lead_cycle.tcl` |
| Scan | full scan, 8 chains a slice, 16 top chains of at most 3,000 | 8 slice chains of 1,162 to 1,163, 16 top chains of 2,364 to 2,494; every one of the 38,860 flip-flops shifts | `scripts/scan_shift`; `doc/test.rst` |
| Verification | bench, coverage, mutants | 12 of 12 runs pass, 100% lines and branches, 29 of 30 and 19 of 20 mutants (top), 29 of 30 and 20 of 20 (slice), gate-level 24 of 24 | `signoff` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS; top: SIGNOFF PASS | `signoff run` of each level |

The project's own checks on the clean build: four-state reset check 11 of 11,
scan shift 26 of 26, targets 17 of 17, flat timing 12 of 12, lead cycle
(bench 12 of 12, three bad cases, slack 4 of 4), the hand-off view check,
and the timing model check (1,223 port slacks within 2.0 ps of the top's run
at SS and FF). Each check's bad case under `tests/cases/` still fails it. The register file has a typical-only Liberty view and is
counted at its Liberty power (5.5 mW, above the specification's 3 mW), so the
timing and power figures that rest on it are estimates, and the views say so.

## Open items

None stands in `signoff/pending`. Known limits, each written down where it
applies:

- The slice's hold margin is +1.1 ps at FF in its own run (+5.6 ps flat).
  With the spares (development build of 1.1) it is +3.9 ps, and the slice's
  setup margin is +0.021 ps, flat setup 0.0 ps.
- Release 1.1 has had no whole release build. The slice's half of one
  reproduced the development build; the top's figures with spares come
  from the development build of stages run one by one.
- `scan_en` has been measured only in the slice of `a199ef5`: at SS its
  edges reach the 9,299 flip-flop SE pins 52.8 to 1,784.6 ps after the port
  and the 176 clock gates 244.2 to 1,258.6 ps after it, at FF 25.6 to
  1,224.1 ps and 164.7 to 828.3 ps (`runs/scan_01_enable_delay.rst`). The
  top has not been measured flat, so `doc/integration.rst` (Scan) gives no
  figure yet.
- The flow-control changes after `a199ef5` have been simulated and
  model-checked but not laid out, so neither level's sign-off covers them.
  The slice reached global routing with them (`runs/stall_01_slice_grt.rst`).
- A Liberty arc has one table, so the slow views keep the late
  clock-to-output and the fast views the early one. Hold at SS at the top
  and across the top's outputs is therefore judged by sign-off and flat
  timing, not by the views alone (`runs/top_11_flat_hold.rst`,
  `doc/integration.rst`).
- The views of release 1.0 give the top's `clk` pin a rising min and max
  clock tree path of 175.4 and 189.9 ps at SS, the latency up to a slice pin
  only. The fixed views give 366.9 and 458.9 ps, within 8.2 ps of the flat
  latency; release 1.0.1 carries the fixed views, which its build wrote from
  its sign-off parasitics and `make model-check` passed
  (`runs/signoff_04_release.rst`).
- Stuck-at results exist for both final netlists: slice 98.57% test
  coverage (6,454 patterns, four of them simulated through the chains), top
  with its slices as black boxes 96.03% (547 patterns, 83.36% fault
  coverage). Three of the top's patterns have been simulated through its
  chains. The engine
  (`scripts/atpg`) is the project's own around the network and SAT solver of
  the quaigh crate, because quaigh's own ATPG command cannot model the
  register files' unknown outputs (`doc/test.rst`, Fault coverage).
- Three mutants survive, one in the slice (29 of 30) and two in the top (29
  of 30, 19 of 20). Two change no output, and the third changes only the
  order across streams, which the interface leaves free
  (`doc/test.rst`, Mutation check).
- The build time of 1.0.1 against the 5-hour aim was measured on a faster
  machine (2 h 21 min) and scaled to about 4 h 27 min on the machine of
  `runs/signoff_03_build_time.rst` by the ratio of one stage; a whole build
  on that machine has not ended.
- The lead-cycle assertions name registers inside the slice, which `signoff`
  does not let its bench reach, so they run in the project's own RTL runs
  only, not on netlists.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macro/` holds the model of the register-file macro |
| `model/` | reference model (`qps_ref_pkg.sv`) and the protocol models in Murphi (`model/murphi/`) |
| `tb/` | self-checking top-level testbench, its list of open items, and the lead-cycle checker for RTL runs |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the flow's own Tcl stages, by level |
| `signoff/` | sign-off configuration of each level, the locked limits and the open items |
| `designs/` | design files of both levels for the sign-off tool |
| `scripts/` | the project's own checks and small generators |
| `doc/` | specification (`plan.rst`, `interface.rst`), grid specification and peak-workload results, scan results (`test.rst`), integration notes (`integration.rst`), protocol models and the review table |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Tools

The flow needs the tools of the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), `jq`, `patch`, Rust's `cargo`
for `make atpg` (which fetches the locked crates from crates.io), and the sign-off
command `signoff`, which is the project's sign-off: only its verdict
SIGNOFF PASS signs a level off. `make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `.ci/run` (runs `make ci`) | the test command: lock, design, bench, coverage and mutants on both levels beside the slice flow through placement with its floorplan checks, then the early sign-off runs of both levels |
| `make slice-place`, `make top-place` | a level from synthesis through placement |
| `make slice-gds`, `make top-gds` | a level through routing to GDS |
| `make signoff` | every level from a clean checkout to GDS, both `signoff` runs with `--release` (the release bars, figures compared with `runs/signoff.csv`), the project's own checks, the peak-workload tables, the IR maps, the hand-off views and their checks, the stuck-at ATPG and the layout pictures (`scripts/signoff_build`); each step is timed with its threads into `build/signoff/times.txt`, and the whole build into `build/signoff/build_time.txt` |
| `make views` | the hand-off views of both levels from their final products, into `build/<level>/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode (`make views-check`, `make model-check` read and check them) |
| `make spares-check` | the spare cells of both final databases against the plan: count by type, reach, tied inputs, open outputs, and places and masters unchanged since the spare stage (part of `make signoff`; its bad case is in `make checks-cases`) |
| `make slice-eco-metal [SLICE_ECO_EDITS=FILE]` | a metal-only ECO of the final slice from an edit file of spare connections, into `build/qps_slice_eco/`; judged by `signoff run signoff/qps_slice_eco.toml -D layout=qps_slice_eco`. The default edit file, `tests/cases/eco_hold_buffer.eco`, is the rehearsal's: it names cells and nets of the slice laid out before the flow-control change and runs at commit `381dba5`, where it was rehearsed (`runs/eco_01_rehearsal.rst`); it is outside CI and `make signoff` |
| `make lead-cycle-bench`, `make lead-cycle-case` | the lead-cycle and store round-robin assertions on the RTL in every bench run, and their bad cases |
| `make scan-enable-delay` | the arrival of each `scan_en` edge at every SE pin of the scan flip-flops and clock gates, at SS and FF, for the slice and for the top flat with its slices, from the sign-off netlists and parasitics, after its bad case (one SE pin tied low) has failed it (part of `make signoff`, after the top's sign-off run) |
| `make stall-periodic-bench` | the periodic writer stall (stream 2 stalled one cycle in every P, P = 4 to 24, 6,000 cycles counted for each) on the RTL with the lead-cycle checker, about 150,000 cycles (in CI and `make signoff`) |
| `make atpg` | stuck-at ATPG of both levels' final netlists and the slice's pattern simulation through its chains; builds its engine into `build/tools` with cargo when missing (outside CI) |
| `make atpg-top-sim` | three of the top's patterns through the chains of the top and its slices, and the same with one expected bit inverted, which must fail (outside `make signoff`; 2 h 3 min for three patterns with the flipped-bit case beside them, and 38 min for one, `runs/signoff_03_build_time.rst`) |
| `make route-markers` | the slice's first detailed routing iteration again, with its violations sorted |
| `make stage-times MAKE_LOG=FILE` | wall time and threads of every stage of a build |
| `scripts/route_compare OUT LOG_A ODB_A LOG_B ODB_B` | two detailed routes of one database compared by DEF and by the violations of every iteration |
| `make model` | the Murphi protocol models (outside CI; 147 s and 36 s at two threads, `doc/protocol_models.rst`) |

Every stage writes its database under `build/`, and a stage is redone when
the content of one of its inputs changes.

CI took 17.6 minutes on a fresh clone of commit `1d79343`
(`runs/signoff_03_build_time.rst`, CI by step):

| Step | Wall time | Beside it |
|---|---|---|
| `signoff run --only lock,design,bench,coverage,mutants`, top, then slice | 5.2 min, 2.2 min | slice synthesis, floorplan and placement |
| lead-cycle bench and bad cases | 2.4 min | slice placement |
| slice synthesis, floorplan and global placement | 4.3 min | function checks |
| slice placement with its repair, and its report | 5.8 min | function checks |
| floorplan checks of both levels and their bad cases | under 1 min | placement report |
| slice views at SS, FF and TT, side by side | 4.1 min | |
| top synthesis | 0.9 min | |
| `signoff run --early`, slice then top | 2.1 min | |
