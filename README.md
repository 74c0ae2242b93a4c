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

The picture shows the routed `qps_top` of the release build of 1.1
(`runs/signoff_08_release.rst`), drawn by `scripts/layout_picture.py`
(`make pictures`), which leaves out wires and straps. The slices are blue,
the queue register files orange, the standard cells grey and the signal pins
red.

## Releases

| Release | Commit | Build | Sign-off |
|---|---|---|---|
| 1.0 | `e3fafcd` | clean `make signoff` (`runs/signoff_01_clean.rst`) | SIGNOFF PASS at both levels |
| 1.0.1 | `9afa5ac` | `make signoff` from a fresh clone, 2 h 21 min (`runs/signoff_04_release.rst`) | SIGNOFF PASS at both levels under `--release` |
| 1.1 | `370d2c0` | `make signoff-record` from a fresh clone, then `make signoff` on its stages at `14fe051` (`runs/signoff_08_release.rst`) | SIGNOFF PASS at both levels under `--release` |

Release 1.0.1 gives the top's Liberty views the whole clock latency to the
registers, the slices' own insertion included (`doc/integration.rst`,
Clock), adds the stuck-at ATPG of both levels (`doc/test.rst`, Fault
coverage) and times every step of `make signoff`.

Release 1.1 adds the following to 1.0.1. Its figures are those of the
release build (`runs/signoff_08_release.rst`) unless they name another run.

- Spare cells on both levels (`doc/plan.rst`, Spare cells): clusters of 12
  low-Vt spares (NAND2, NOR2, inverters, a buffer, AOI21, OAI21, AOI22, XOR2
  and a scan flip-flop) and one tie cell, 48 in the slice on an 8 x 7 grid
  and 19 at the top where its logic is and along the chain round the L's
  corner. They are inserted after global placement, locked and held
  `dont_touch`, and `make spares-check` holds both final databases to the
  plan. The spare flip-flops are on no chain. In the slice they hang on
  clock leaves, and at the top 12 do and the other 7 have their clock tied
  low.
- A metal-only ECO stage, `make slice-eco-metal`, which applies an edit file
  of spare connections to the final slice without adding, removing, moving
  or resizing a cell and routes only the touched nets
  (`runs/eco_01_rehearsal.rst`).
- Flow control that keeps every stream moving under any writer stall
  pattern (`doc/interface.rst`, Stall store and Dispatcher; `doc/plan.rst`,
  Stall budget). While any stream may leave a slice's store, every slot
  that leaves the slice carries a stored chunk and the arriving chunk is
  stored in its place. `up_stall` is loaded with `dn_stall` or a backlog of
  two or more. The dispatcher sends no free turns. At the dispatcher and in
  every store a round-robin pointer gives the turns, a stream that the
  pointer passes while it is held claims its next slot, and a claimed slot
  leaves the pointer where it was, so an eligible or ready stream moves
  within 15 cycles in a row whatever the other streams' stall patterns. The
  store bound is 2 + 14 = 16 chunks, and the bench measures at most 15 in
  slice 0 and 14 in the other slices.
- The arrival of `scan_en` at every SE pin, measured at SS and FF on both
  levels, and the least time between an edge of `clk` and a change of
  `scan_en` on the hold side, on one basis (`doc/integration.rst`, Scan;
  `make scan-enable-delay`).
- The slice's ECO stage mends a hold miss at an input port's flip-flop that
  no slower data cell can mend with the next faster flavor of its capture
  leaf buffer. The top's ECO stage keeps two free sites beside every cell
  that its repair places, and when the router stops on a pin without an
  access point (DRT-1231), the stage runs again with that flip-flop's nets
  rerouted, up to three times.

The bench cases of the flow control each fail on an earlier RTL.
`wr_stall_periodic` (`make stall-periodic-bench`) stalls stream 2 one cycle
in every P for P = 4 to 24 while the other seven streams fill the chain.
Stream 2 sends 665 to 803 chunks in each 6,000-cycle window, with a longest
wait of 24 to 69 cycles (`build/signoff/logs/stall-periodic-bench.log` of
`runs/signoff_08_release.rst`), where the RTL of `a199ef5` sent none
for P = 4 to 13 and 15.
`released_streams` stalls streams 2 to 5 one cycle in four, each in its own
phase, and releases streams 0, 1, 6 and 7 after 1,000 cycles held, then
repeats the case with three random sets of stalled streams and phases.
Every stream must send at least a sixteenth of each window and wait at most
128 cycles. In the sign-off bench, streams 0, 1, 6 and 7 send 743 to 746
chunks in the 6,000 cycles after their release, with a longest wait of 61
cycles, where the RTL of `dd99eda` let streams 0, 1 and 6 send 1 to 8
chunks with waits of 5,905 to 5,955 cycles. `make released-streams-bench`
runs the case with 16 random sets and 16 moving patterns of four to seven
streams stalled one cycle in every 4, 5, 7 or 4. There a released stream
waits at most 58 cycles and a stalled one at most 87. `stall_release` checks that the first chunk of a stream
leaves `m_axis` 54 cycles after the writer releases it, and `store_bound`
and `fair_writer` the store bound and the wait under a fair writer. The
lead-cycle checker asserts the 15-cycle bound of the stores
(`lead_store_wait`) and of the dispatcher (`lead_dispatch_wait`) in every
RTL bench run. The Murphi models follow the same rules and pass
(`doc/protocol_models.rst`), but with two streams they cannot show why the
claims are needed.

## Targets and results

Figures are those of the release build of 1.1
(`runs/signoff_08_release.rst`) and its sign-off runs under `--release`
unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, functional | 1.0 GHz at SS, 30 ps setup and 8 ps hold uncertainty, 5% OCV | slice: setup +2.2 ps, hold +0.009 ps; top: setup +18.5 ps, hold +19.8 ps; flat across both levels: setup +2.2 ps, hold +4.4 ps; port registers of both levels within 29.7 ps of their mean at SS and 30.3 ps at FF (limit 50 ps) | `signoff run` of each level; `scripts/flat_timing.tcl`; `scripts/targets.tcl` |
| Clock, shift | 100 MHz | slice: setup +9.0 ns, hold +0.009 ps; top: setup +0.87 ns, hold +19.8 ps; flat hold +4.4 ps | `signoff run` of each level; flat timing |
| Throughput | one chunk per cycle (`bench_chunks_per_kcycle` at least 1000) | 1000 chunks per 1000 cycles over a 2000-cycle window, all eight streams sorting | bench `+test=workload` under `signoff` |
| Flow control | a stream moves whenever its writer lets a chunk pass under the stall rule | stream 2 stalled one cycle in every P (P = 4 to 24): 665 to 803 chunks in each 6,000-cycle window, longest wait 24 to 69 cycles; streams 2 to 5 stalled one cycle in four in four phases: streams 0, 1, 6 and 7 send 743 to 746 chunks in 6,000 cycles, longest wait 61 cycles; eligible and ready streams move within 15 cycles in every RTL bench run; first chunk 54 cycles after release | `make stall-periodic-bench`; bench `released_streams`; `make lead-cycle-bench`; bench `stall_release` |
| Size | 24,000 cells per slice and 17,000 in the top (estimates), 25 macros | slice 30,048 cells at synthesis, top 5,928, within the ceilings of 48,000 and 34,000; 25 macros | `signoff` size check; `doc/plan.rst` (Targets) |
| Outline | slice at most 15,300 um2, top at most 118,700 um2 of bounding box | slice 123.012 x 120.960 um, 14,880 um2; top 416.640 x 277.760 um with a 166.656 x 124.992 um notch, 115,727 um2 | `signoff` goals check |
| Utilization | slices 54%; top channels at most 12 um | slice 56.5% routed, inside the 54% +/- 4 that `scripts/targets.tcl` holds it to; channels at most 11.95 um | `scripts/targets.tcl` |
| Vt | SLVT at most 32% of cells | slice 20.4%, top 11.7%, 19.7% of all 152,005 cells | `scripts/targets.tcl` |
| IR drop | at most 3% per rail at 1.25 times peak, shared 0.6% (slice) and 1.8% (top) at peak | slice VDD 0.40%, VSS 0.38%; top VDD 1.33%, VSS 1.46%; summed at 1.25 x peak VDD 2.16%, VSS 2.29% | `signoff` ir check; `doc/grid.rst` (Peak workload) |
| Power | (no limit) | 245.3 mW for `qps_top` on the peak workload, 51.45 mW a slice, register files at their Liberty figure | `signoff` power check; `doc/grid.rst` |
| Stall | sender stopped within 4 cycles on every hop | assertions at every slice port and the `m_axis` check hold in every bench run | bench under `signoff` |
| Lead cycle | stream decode, stall lookup and empty-chunk test in the cycle that metadata leads data | checked on every transfer of every bench run in each slice (`make lead-cycle-bench`), each check fails on a one-cycle-late copy (`make lead-cycle-case`); worst setup into the result registers at SS: free test +541.6 ps, stream decode +740.7 ps, stall lookup +395.6 ps | `doc/plan.rst` (Lead cycle); `scripts/lead_cycle.tcl` |
| Scan | full scan, 8 chains a slice, 16 top chains of at most 3,000 | 8 slice chains of 1,163 to 1,164, 16 top chains of 2,366 to 2,492; every one of the 38,860 flip-flops shifts; `scan_en` reaches every SE pin of the flat top 109.8 to 2,672.6 ps after its pin at SS and 70.3 to 1,875.4 ps at FF, and must change at least 449.1 ps after an edge of `clk` at the pin | `scripts/scan_shift`; `make scan-enable-delay`; `doc/test.rst`; `doc/integration.rst` (Scan) |
| Verification | bench, coverage, mutants | 15 of 15 bench items pass at each level, 100% lines and branches, 30 of 30 and 19 of 20 mutants (top), 29 of 30 and 20 of 20 (slice), gate-level 24 of 24 | `signoff` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS; top: SIGNOFF PASS, each under `--release` | `signoff run` of each level |

The project's own checks on that build: four-state reset check 11 of 11,
scan shift 30 of 30, targets 17 of 17, flat timing 18 of 18, spares 46 of
46, lead-cycle slack 4 of 4, `scan_en` arrival 62 of 62, the hand-off view
check and the timing model check. Each check's bad case under `tests/cases/`
still fails it. The register file has a typical-only Liberty view and is
counted at its Liberty power (5.5 mW, above the specification's 3 mW), so the
timing and power figures that rest on it are estimates, and the views say so.

## Open items

None stands in `signoff/pending`. Known limits, each written down where it
applies:

- Release 1.1 was laid out by `make signoff-record` from a fresh clone,
  since the top's figures had moved, and `make signoff` then passed in the
  same clone on its finished stages. No single call has built this RTL
  from a clean checkout: the first call stopped at the ATPG engine because
  it was made with an empty home folder, where the machine's
  rustup-managed cargo finds no toolchain, and the second reused the
  slice's stages (`runs/signoff_08_release.rst`). `make atpg` and `make
  signoff` need a cargo that runs in the caller's environment.
- The slice's margins are thin: setup +2.2 ps at SS and hold +0.009 ps at
  FF in its sign-off run, and flat hold +4.4 ps at FF.
- The top's ECO stage keeps new cells two sites clear of their neighbours at
  the sides only. After repair the router has stopped four times on a
  flip-flop's SI pin with no access point (DRT-1231), once in the
  development build and three times on the present RTL, with no new cell
  near it. The cause is not known. The ECO rule then runs the stage again
  with that flip-flop's nets rerouted, which in the release build routed
  to 0 violations on the second run and cost 21 minutes.
- The supply points of both `signoff/*.toml` files are printed by
  `scripts/slice_power_sources.tcl` and `scripts/top_power_sources.tcl` from
  the final databases and committed. Nothing checks that they match the
  dies, so a floorplan change needs both scripts run again.
- A Liberty arc has one table, so the slow views keep the late
  clock-to-output and the fast views the early one. Hold at SS at the top
  and across the top's outputs is therefore judged by sign-off and flat
  timing, not by the views alone (`runs/top_11_flat_hold.rst`,
  `doc/integration.rst`).
- Stuck-at results exist for both final netlists: slice 98.24% test
  coverage (6,577 patterns, four of them simulated through the chains), top
  with its slices as black boxes 94.91% (570 patterns, 80.46% fault
  coverage). None of the top's patterns of this build has been simulated
  through its chains (`make atpg-top-sim` is outside `make signoff`). The
  engine (`scripts/atpg`) is the project's own around the network and SAT
  solver of the quaigh crate, because quaigh's own ATPG command cannot model
  the register files' unknown outputs (`doc/test.rst`, Fault coverage).
- Two mutants survive, one in the slice (29 of 30) and one in the top (19
  of 20). Neither changes an output in functional mode (`doc/test.rst`,
  Mutation check).
- The lead-cycle assertions and the round-robin bounds name registers
  inside the slice and the dispatcher, which `signoff` does not let its
  bench reach, so they run in the project's own RTL runs only, not on
  netlists.
- The Murphi models have two streams, so they cannot show why the claims
  are needed, and they pass with the claims removed
  (`doc/protocol_models.rst`).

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
| `make signoff-record` | the same build with each level's `signoff` run writing its figures into `runs/signoff.csv` (`--record`), for a development build after a change that moves them; the file is then committed |
| `make views` | the hand-off views of both levels from their final products, into `build/<level>/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode (`make views-check`, `make model-check` read and check them) |
| `make spares-check` | the spare cells of both final databases against the plan: count by type, reach, tied inputs, open outputs, and places and masters unchanged since the spare stage (part of `make signoff`; its bad case is in `make checks-cases`) |
| `make slice-eco-metal [SLICE_ECO_EDITS=FILE]` | a metal-only ECO of the final slice from an edit file of spare connections, into `build/qps_slice_eco/`; judged by `signoff run signoff/qps_slice_eco.toml -D layout=qps_slice_eco`. The default edit file, `tests/cases/eco_hold_buffer.eco`, is the rehearsal's: it names cells and nets of the slice laid out before the flow-control change and runs at commit `381dba5`, where it was rehearsed (`runs/eco_01_rehearsal.rst`); it is outside CI and `make signoff` |
| `make lead-cycle-bench`, `make lead-cycle-case` | the lead-cycle assertions and the round-robin bounds of the stores and the dispatcher on the RTL in every bench run, and their bad cases |
| `make scan-enable-delay` | the arrival of each `scan_en` edge at every SE pin of the scan flip-flops and clock gates, at SS and FF, for the slice and for the top flat with its slices, from the sign-off netlists and parasitics, after its bad case (one SE pin tied low) has failed it (part of `make signoff`, after the top's sign-off run) |
| `make stall-periodic-bench` | the periodic writer stall (stream 2 stalled one cycle in every P, P = 4 to 24, 6,000 cycles counted for each) on the RTL with the lead-cycle checker, about 150,000 cycles (in CI and `make signoff`) |
| `make released-streams-bench` | `released_streams_long` on the RTL with the lead-cycle checker: the fixed case, 16 random sets of four streams stalled one cycle in four in four phases, and 16 moving patterns of four to seven stalled streams, about 103,000 cycles (in CI and `make signoff`) |
| `make atpg` | stuck-at ATPG of both levels' final netlists and the slice's pattern simulation through its chains; builds its engine into `build/tools` with cargo when missing (outside CI) |
| `make atpg-top-sim` | three of the top's patterns through the chains of the top and its slices, and the same with one expected bit inverted, which must fail (outside `make signoff`; 2 h 3 min for three patterns with the flipped-bit case beside them, and 38 min for one, `runs/signoff_03_build_time.rst`) |
| `make route-markers` | the slice's first detailed routing iteration again, with its violations sorted |
| `make stage-times MAKE_LOG=FILE` | wall time and threads of every stage of a build |
| `scripts/route_compare OUT LOG_A ODB_A LOG_B ODB_B` | two detailed routes of one database compared by DEF and by the violations of every iteration |
| `make model` | the Murphi protocol models (outside CI; 257 s and 47 s at two threads, `doc/protocol_models.rst`) |

Every stage writes its database under `build/`, and a stage is redone when
the content of one of its inputs changes.

CI took 8.6 minutes on a fresh clone of commit `14fe051` with an empty home
folder, at `nice` 5 on an otherwise idle machine. The steps
below were timed on a fresh clone of commit `1d79343`, on a slower machine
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
