# Nakuru-FOE

Nakuru-FOE is the pilot-tone frequency offset and carrier phase estimator of
a coherent point-to-multipoint leaf receiver. It takes the equalizer's four
samples per cycle of each polarization, finds the pilot's coarse offset with
a 2,048-point FFT, tracks the tone with a CIC, a CORDIC and a loop filter,
and rotates every sample by the estimated phase. It is one flat block, `foe`,
of 74,485 synthesized cells (88,249 placed instances) and 20 SRAM macros,
built for ASAP7 with M8, M9 and their vias removed, at 1.0625 GHz, by our own
Yosys and OpenROAD flow.

![Floorplan of foe, run 89](runs/89_floorplan.png)

The picture shows the routed design of run 89 from its DEF, one colour for
each unit: SRAM macros blue (capture and twiddle banks in rows N1 and N2 at
the top, average banks in row S at the bottom, the two delay-line register
files in row S with two average banks standing on them), the sample band
from the west pins to the east pins orange, acquisition green, the transmit
bus from the north pins to the south pins red, and configuration purple. The
grid and the wires are left out; `runs/89_final.png` shows them.

## Release 1.2

Release 1.2 is commit `aa286d9`, at which run 89 ran `make signoff`; the
commit that added run 89's record (`3096e78`) changed no file that the
build or the sign-off reads. It repairs three faults of release 1.1
(`c64ec42`) and is laid out again from synthesis with the same flow
(`runs/88_repairs.rst`):

- A request whose header is still in the parser's holding register when the
  `rst_dsp_n` reset reaches it now gets one RESET reply, after any reply
  already assembled, and its payload words are discarded (`rtl/cfg_top.v`).
- A re-seed after an acquisition keeps the tracked residual frequency only
  when the new coarse bin lies within one bin of the tracked total, so a
  lock on an alias 32 bins away no longer survives a re-acquisition
  (`rtl/pil_filter.v`).
- `make signoff` shifts the scan chains of the final netlist
  (`build/foe/final.v`) instead of the placed database.

The bench's `reset_dsp` and `reacq` runs hold tests of the two RTL repairs,
which fail on release 1.1's RTL (`tb/README.rst`). No ECO or metal-change
script exists, so none is left outside the build.

Commit `5b673f2` adds tests after release 1.2, with no change to the RTL,
constraints or flow (`tb/README.rst`):

- The `offsets` run resets clk_dsp while the pilot tracker runs at bin +3
  and then compares every output field of the `track` case with the model
  from set 0. It fails when the reset of the mixer count in
  `rtl/pil_mixer.v` is removed, or when the comb 3 enable of
  `rtl/pil_cic.v` is inverted at its delay register; neither shows after
  power-up.
- `make bench FFT_MULTS=2` (`scripts/bench.sh`), which `make ci` runs,
  simulates every bench run with two FFT multipliers, which the sign-off
  bench, at the RTL's default of one, does not reach. All twelve runs pass,
  and the step fails when the power pass of `rtl/acq_butterfly.v` loses its
  X operand.

Run 89 ran `make signoff` once from a fresh clone of `aa286d9` with an empty
`build/` (`runs/89_release.rst`). It ended in **SIGNOFF OPEN** with 28
checks passed and only `mutants` open, and every own check passed, the scan
shift of the final netlist among them. The `record` check passed against
`runs/signoff.csv`, which run 88 wrote, and every figure equals run 88's.
`signoff run --release` on run 89's database gave SIGNOFF FAIL on `mutants`
alone, and `make views` and `make view-check` passed at SS, TT and FF.

Run 90 ran `make signoff` once from a fresh clone of `5b673f2` with an
empty `build/` (`runs/90_tests.rst`): SIGNOFF OPEN, 28 passed, only
`mutants` open with the same five survivors, every own check passed, and
the figures line equals run 89's. The `gatesim` check ran the new
`offsets` segment on both netlists from every start. `--release`, `make
views` and `make view-check` were not run again for it.

The block is **not signed off**: one item stays open, as listed in
`signoff/pending`:

| Item | Figure | Cause |
|---|---|---|
| sign-off `mutants` check, all modules (`tool:` row) | 25 of 30 caught, limit 26 | The test enable of capture bank 7's SRAM clock gate stuck at 1 only clocks an idle macro and so changes no output. The check sets such a mutant aside when its own analysis of it finishes, and on this design that analysis stops at its limit of 15 s of CPU, which the configuration's `patience` does not change (tried at 10 and 40). `make gate-test-pin` proves the claim for both SRAM wrappers and stands in. The other four survivors are argued in `tb/README.rst`. |

Extra benches under `tests/` do not count at a release, and none is used.

Earlier releases stay buildable from their commits: release 1.1 is `c64ec42`
(`runs/15_release.rst`, `runs/16_clean_signoff.rst`) and release 1.0 is
`78394d8` (`runs/12_release.rst`).

## Targets and results

Figures come from run 89, the release run of release 1.2, at `aa286d9`; run
90, at `5b673f2`, gave the same sign-off figures and pictures. Every
figure that involves the SRAMs rests on their typical-only views and is an
estimate.

| Target | Limit | Result | Source |
|---|---|---|---|
| clk_dsp setup at SS, 5% OCV, 28 ps uncertainty | 941 ps | met, +17.4 ps | signoff |
| clk_cfg setup at SS | 2,500 ps | met | signoff |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | 0 ps | met, +5.3 ps at FF | signoff |
| Port budgets (west 425, east 375, transmit 470, configuration 1,000 ps) | as the SDC states | sdc, constrained and clocks pass | signoff |
| Clock-pin slew at TT | 60 ps | 58.8 ps | signoff |
| Registers at ports near the mean arrival | 47.1 ps | 27.4 ps | signoff |
| Slew and capacitance, every corner and mode | Liberty limits | met: worst slew 283.6 ps at SS and 238.7 ps at FF against 320 ps, worst capacitance 12.9 fF against 23.0 fF | signoff |
| SLVT share of instances | at most 25% | 0.04% (36 of 88,249) | `make metrics` |
| Starting utilization | 52% | 52.3% (core 171.5 x 213.8 um), 57.9% after routing | `make metrics` |
| Static IR drop per rail at SS, sign-off count with Liberty SRAM power | 3% | 2.41% VDD, 2.31% VSS (15.2 mV) | signoff |
| Static IR drop per rail at SS, specification's SRAM powers | 3% | 2.53% VDD, 2.40% VSS | `make ir-drop` |
| M6 / M7 grid straps | 20% / 30% of tracks | 9.0% / 28.6% | `make metrics` |
| Shapes on M8, M9, V7, V8 | none | none in GDS and DEF | `make layers` |
| Routing, DRC, LVS | no violation | 0 router violations, 0 judged DRC markers, LVS clean | signoff |
| Equivalence, RTL against netlist, gate-level bench | pass | equiv, rtl and gatesim pass | signoff |
| Scan shift, final netlist | every chain | 10 chains, 8,434 flops | `make scan-shift` |
| Pilot path | at most 64 cycles | 53 | `make pilot-latency` |
| Data path, west to east | at most 72 cycles | 57 (`D0 = 50`) | signoff, bench |
| Throughput | 100% | 100% | signoff, bench |
| Coverage, lines and branches | 90% | 100%, 99.7% | signoff |
| Mutants, all and control | 26 of 30, 14 of 20 | **25 of 30** (a `tool:` row), 20 of 20 | signoff |
| Die area (goal) | 37,090 to 37,093 um2 | 37,091.8 um2 (172.584 x 214.920 um) | signoff |
| Power at the workload, SS | no limit | 54.0 mW in the sign-off count (19.5 mW in the SRAMs), 56.6 mW with the specification's SRAM powers | signoff, `scripts/power_split.py` |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`, with the acquisition clock gates),
  interface (`doc/interface.rst`), plan (`doc/plan.rst`), integration notes
  (`doc/integration.rst`), view check (`doc/view_check.rst`) and the design
  review table (`doc/design_review.rst`).
- Bit-accurate reference model (`model/`) and its test cases (`tests/cases/`).
- The RTL at full size, `FFT_MULTS = 1`, on the frozen outline.
- The self-checking testbench: all twelve runs pass on the RTL, also with
  two FFT multipliers, and, from every start state, on both netlists (run
  90).
- The flow from synthesis to GDS (`make gds`), with scan, clock trees,
  routing and the GDS streamed with every routed wire and via.
- Static IR drop in both counts: the sign-off `ir` check passes with the
  SRAMs' Liberty power, and `make ir-drop` with the specification's.
- Slew and capacitance at every corner in both modes, with every net held to
  40 loads in the flow's repairs.
- The own checks in `make signoff`: scan shift through all ten chains of the
  final netlist, the four-state reset check, SLVT share, utilization, strap
  track shares, removed layers, pilot latency, clock insertion and skew, IR
  drop and the SRAM gate test-pin proof.
- Hand-off views (`make views`) and their read-back check (`make view-check`).
- CI (`make ci`) passes in a fresh clone with an empty `HOME`, at `5b673f2`
  (5 passed, 0 failed, 27 minutes on seven cores beside run 90).

Open:
- The sign-off `mutants` check on all modules, a `tool:` row in
  `signoff/pending`, as above. It keeps release 1.2 from SIGNOFF PASS.

Weaknesses that pass today:
- The clock-pin slew at TT is 58.8 ps against 60 ps, at a delay-line input
  register (`dly_data[30]`), up from 42.2 ps in release 1.1 with the same
  flow. Hold at FF is met by 5.3 ps and setup at SS by 17.4 ps.
- The route stage's own report, on global-route wires after its hold repair,
  gave -11.1 ps at SS, where the final stage and sign-off give +17.4 ps
  (`runs/88_repairs.rst`).
- Mutants: besides the survivor of the `tool:` row, four survive, argued in
  `tb/README.rst`.
- The bench's alias cases run without noise, and `alias_absent` fails the
  release 1.1 RTL only for some places of the pilot's return, which the
  bench's timing before it decides (`runs/88_repairs.rst`).
- The `offsets` test of the mixer count's reset needs the reset to meet a
  count other than 0. The count is 3k modulo 512 after k cycles at bin +3,
  so one bench seed in 512 would miss it; the default seed does not.
- Two FFT multipliers are simulated in Verilator on the RTL only: the
  sign-off's coverage, mutant and gate-level checks and the layout use one.
- After a `DELAY` write the bench does not judge `dout_phase`, `dout_freq`
  and `dout_lock` for 72 cycles, although the specification keeps their
  rules there.
- The gated SRAMs are clocked one gate delay after their registers, which
  costs about 1,200 hold buffers at their inputs (`runs/13_gated_sram.rst`).
- The reacq tolerance: bench seeds reach 85% of it, and the model's 80 runs
  do not cover the whole noise spread (`model/README.rst`).
- The timing models carry no OCV and one clock-to-output arc per output, so a
  hold check at the chip against them is optimistic (`doc/integration.rst`).
- The registers that update once in 16 cycles are not gated. They draw
  about 1 mW at their clock pins, 2% of the workload power
  (`runs/13_power_diagnosis.rst`).

## RTL freeze

The RTL was frozen at commit `436d05f`. Release 1.1 gave each acquisition
SRAM wrapper (`sram_256x64`, `sram_256x32`) a clock gate on the macro's own
chip enable, test enable on `scan_en` (`runs/13_gated_sram.rst`). Release
1.2 changes `cfg_top` and `pil_filter` for the two repairs above. Nothing
else in the RTL changed.

The outline stays that of the freeze, derived from the cell area
synthesized then (9,486.4 um2) and the macros (9,597.3 um2) at 52% starting
utilization and an aspect of 1.25. The RTL of release 1.2 synthesizes to
9,575.6 um2, so the starting utilization is 52.3%.

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 171.504 | 213.840 | 36,674.4 |
| Die | 172.584 | 214.920 | 37,091.8 |

The core is snapped to the site and M5 pitches in width and to the row and
M4 pitches in height, which gives an aspect of 1.247.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/foe.toml --only lock,design,bench,coverage,mutants`,
the bench with two FFT multipliers (`make bench FFT_MULTS=2`), the flow
through placement (`make place`), `signoff run --early` on the placed
database and `make check_floorplan`, and ends with a pass and fail count.

| Command | Result |
|---|---|
| `make synth` | `build/foe/1_synth.v` |
| `make place` | floorplan, grid, scan and placement, `build/foe/5_place.odb` |
| `make route` | clock tree and routing, `build/foe/7_route.odb` |
| `make gds` | final database, DEF, netlist, SDC and `build/foe/final.gds` |
| `make views` | hand-off views in `build/foe/views/`: GDS, LEF abstract, Liberty and SPEF for SS, TT and FF, netlists, and the SDC of the `func` and `shift` modes |
| `make view-check` | reads the views back: each SDC alone on the netlist, each timing model against the block within 5 ps and against the port budgets |
| `make signoff` | the flow to GDS, `signoff run` and the own checks, with the scan shift on the final netlist; fails where one fails |
| `make own-checks` | scan shift (of the placed database unless `SCAN_DB` names another), four-state reset, metrics, layers, pilot latency, IR drop at the specification's SRAM powers, SRAM gate test-pin proof |
| `make bench FFT_MULTS=2` | every bench run in Verilator against a copy of `foe.v` with that `FFT_MULTS` default, in `build/bench/fft2/`; fails unless each ends in BENCH PASS |
| `make gate-test-pin` | proves that an SRAM gate's test pin held high changes no output of its wrapper (`tests/gate_test_pin/`) |
| `make check_floorplan picture final_picture floorplan_picture` | floorplan and scan targets, layout pictures |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

Stages are redone when the content of their inputs changes. `THREADS`
defaults to 8, and a run repeats exactly only at the same thread count.
`signoff/power_sources.toml` is generated from the placed DEF by
`scripts/power_sources.py`. `scripts/ir_drop.tcl` takes trial grids
(`IR_GRID`) and ideal layer groups (`IR_IDEAL`), and
`scripts/power_profile.py` gives the workload power by kind, unit and
height (`runs/11_ir_diagnosis.rst`). `scripts/power_split.py` splits the
sign-off power by kind and SRAM group, gives each SRAM's clocked and
accessed cycles and the supply current through each edge, and
`IR_SRAM_POWER=table` and `IR_PLACE` let `scripts/ir_drop.tcl` take the
sign-off count and trial macro moves (`runs/13_power_diagnosis.rst`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout
with its Python module, Python 3 with NumPy, SymbiYosys with z3 for
`make gate-test-pin`, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `models/` | the project's simulation models of the three SRAM macros and the clock gate |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/` | generated cases, the SRAM gate test-pin proof |
| `constraints/` | SDC by mode, `func` and `shift` |
| `flow/` | technology derivation and one script per stage |
| `scripts/` | own checks and CI |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, plan, integration notes, design review |
| `runs/` | run table and records |
