# ceq: chip-level MMSE equalizer

`ceq` is the chip-level MMSE equalizer of a dual-cell HSDPA handset modem, in IHP SG13G2 at 155 MHz. It takes two
antennas on each of two carriers at two samples per chip, filters each carrier with 64 complex taps on a shared
array of 14 multiply-accumulate lanes, estimates each carrier's channel and block-Toeplitz covariance from the common
pilot, and solves for new weights by conjugate gradients every slot. Equalized chips leave at 24 bits per carrier to
the HS-DSCH despreader. The block holds 21 SRAMs and has AHB-Lite registers and a memory BIST user register on the
chip's TAP. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`.

![Routed layout of ceq, run 18](doc/images/ceq_routed.png)

Routed layout of run 20 (commit fa61391, `make picture-routed`): the L outline of 4,170 x 2,780 um with the northeast
notch blocked, the SRAM strips along the edges with their channels open at both ends, and the east stack of
covariance and channel banks.

**The design is not signed off.** A whole sign-off run on the filled GDS of run 20 (commit fa61391, `signoff run
signoff/ceq.toml -D build=build/flow13 -j 2 --record`) ended with SIGNOFF FAIL: 27 checks pass, drc fails and rtl is open.
Lock, design, bench, coverage, mutants, gate-level simulation, size, structure, equivalence, crossings, placement,
macros, grid, antennas, power, IR drop, LVS, parasitics, corners, electrical, slack in every mode and corner, clocks,
sdc, constrained and exceptions pass. DRC's front- and back-end rules find no marker; its density rules fail on one
Metal4 window at 24.55% against 25% and on nine Activ windows that overlap the notch. The rtl check finds the
channel banks' write enables different from matching start states and leaves 1,988 multiplier registers undecided,
while the project's own proof shows the netlist equal to the RTL from reset. Every open item is in `signoff/pending` with its figure, and the run is recorded in `runs/closing.rst`,
section 12.

## Targets

Figures are at the slow corner (1.08 V, 125 C) unless marked. Runs are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per carrier | 3.84 Mcps or more | 3.875 Mcps | bench `test=workload`, sign-off run 20 (commit fa61391) |
| Latency, last sample to chip | 21 cycles or less | 20 cycles | bench `test=workload`, sign-off run 20 |
| Chips feeding the covariance | 80% or more | 80% | bench `test=workload`, sign-off run 20 |
| Solver start slot at word spacings of 20 to 1,000 cycles | slot s + 1, no false `SOLVE_LATE` | pass at 20, 90, 99 and 400 cycles, and 40 to 1,000 in `runs/closing.rst` | `make probe-sweep`, commit 29d6c56 on |
| Bench runs on the RTL | every run passes | 17 of 17 | sign-off run 20 |
| Bench coverage, lines and branches | 90% | pass, 3 of 3 | sign-off run 20 |
| Mutants caught | 85%, control 70% | 86.7% (26 of 30), control 19 of 20 | sign-off run 20 |
| Utilization over the L | 62% at RTL freeze, 80% limit | 63.3% (5.505 mm2 with the SRAMs) | run 22, `make check-utilization` |
| Cells | about 108,000 | 167,728 synthesized | run 22 |
| Router violations | none | 0 | run 22, `make check-route` |
| Setup and hold after ECO, flow extraction scaled to sign-off's corners, three modes | no negative slack | +0.060 ns setup, +0.100 ns hold | run 22 |
| Decap in free sites | 70% | 91.1% | run 22, `make check-decap` |
| Spare cells | 2% of cell area, 150 um reach | 2.16%, 115.1 um | run 22, `make check-spares` |
| Nothing of `ceq` in the notch, boundary and die area drawing the L | no shape | pass: 0 shapes over the notch on 40 layers | run 22, `make check-notch` |
| Scan shift through all 8 chains | every chain | pass, 8 chains of 4,280 or 4,281 flops | run 20, `make scan-check` |
| Equivalence, last netlist to RTL | proved | proved in two chained proofs | run 20, `make equiv` |
| Four-state reset run | no unknown control output | pass | run 20, `make reset-check` |
| Setup and hold, every mode and corner, sign-off extraction | no negative slack | pass, 63 of 63: setup +0.032 ns, hold +0.087 ns | sign-off run 20 |
| Slew, capacitance, fanout and port buffers (sign-off) | clean | pass, 28 of 28 | sign-off run 20 |
| Structure, equivalence, crossings (sign-off) | pass | pass, 7 of 7, 6 of 6 and 10 of 10 | sign-off run 20 |
| Placement, grid, antennas, macros (sign-off) | clean | pass, 3 of 3, 7 of 7, 0 antenna violations, 15 of 15 | sign-off run 20 |
| Static IR drop at peak workload | 1.6% | 1.26% VDD (15.2 mV), 0.97% VSS (11.6 mV), at 0.342 W | sign-off run 20 |
| LVS | clean | pass, 12 of 12 | sign-off run 20 |
| DRC | clean | front- and back-end rules: 0 markers; density: one Metal4 window at 24.55% and nine Activ windows over the notch, both pending | sign-off run 20 |
| Memory BIST in the final netlist | 21 memories pass | pass: every bench run, `test=mbist` included, on the synthesized and routed netlists | sign-off run 20, gatesim 24 of 24 |
| RTL against the routed netlist (sign-off) | match | open: A_WEN of both channel banks differs, 1,988 multiplier registers undecided (pending) | sign-off run 20 |
| Clocks and constraints (sign-off) | pass | pass: clocks 33 of 33, sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3 | sign-off run 20 |

Every open item with its figure is in `signoff/pending`, and `runs/README.rst` holds the table of runs with a record
of each. The RTL was first frozen at commit fd16b9e, with 167,171 synthesized cells (2.943 mm2 of cells, 4.467 mm2
with the SRAMs); the outline was fixed from it at 4,170 x 2,780 um, and the spec gives the five taps per rail. The
crossing check then called for the solver's busy flag to be registered on clk before it crosses (commit b0d4259), and
a probe of the slot timeline at slow word spacing found that the solver could abandon a solve one slot early, which
commit 29d6c56 mends (`runs/closing.rst`, section 8). The RTL is frozen at commit 29d6c56, with 167,728 synthesized
cells (2.963 mm2 of cells, 4.487 mm2 with the SRAMs) in the same outline.

## Tests

The test command is `make ci` (`.ci/run` calls it). It lints the RTL, runs the model's unit tests, and runs the
sign-off command's lock, design, bench, coverage and mutant checks. It then synthesizes the full-size design, takes it
through placement with the floorplan and scan check (`scripts/check_floorplan.py`), the early sign-off on the placed
DEF, clock trees, spares, global and detailed routing and the ECO stage, fails on a router violation or negative slack
that `signoff/pending` does not list (`scripts/check_route.py`), fills the metal and proves the last netlist equal to
the RTL. It also runs the slot probe at four word spacings (`make probe-sweep`). It last passed at commit bfe1728 in
50 minutes.

`make signoff` rebuilds everything from a clean checkout to the filled GDS and the hand-off views, runs the project's
own checks (`make own-checks`: decap, spares, utilization, the notch and boundary of the GDS, route, scan shift,
four-state reset, the slot probe and equivalence) and then the whole sign-off run. Other targets: `make bench`, `make all` (synthesis to placement), the single stages
`synth floorplan macros pins pdn scan place cts spares groute decap route eco final gds views`, and `make congestion`
for a map of the global-route overflow.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off, and the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`, with their versions and the step that
each runs. It also uses Verilator, OpenROAD (pictures), KLayout's Python module (the GDS stream), Python 3 with NumPy, and the IHP SG13G2 kit under
`$PDK_ROOT` and the flow platform under `$FLOW_HOME`. Build output goes to `build/`.
