# ceq: chip-level MMSE equalizer

`ceq` is the chip-level MMSE equalizer of a dual-cell HSDPA handset modem, in IHP SG13G2 at 155 MHz. It takes two
antennas on each of two carriers at two samples per chip, filters each carrier with 64 complex taps on a shared
array of 14 multiply-accumulate lanes, estimates each carrier's channel and block-Toeplitz covariance from the common
pilot, and solves for new weights by conjugate gradients every slot. Equalized chips leave at 24 bits per carrier to
the HS-DSCH despreader. The block holds 21 SRAMs and has AHB-Lite registers and a memory BIST user register on the
chip's TAP. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`.

![Routed layout of ceq, run 27](doc/images/ceq_routed.png)

Routed layout of run 27 (commit 3fda7c6, drawn by `make picture-routed`): the L outline of 4,170 x 2,780 um with the
northeast notch blocked and the chip output pins on its west edge, the SRAM strips along the edges with their channels
open at both ends, and the east stack of covariance and channel banks.

**The design is not signed off.** The last whole sign-off run, on run 27's filled GDS at commit cbe9b25
(`signoff run signoff/ceq.toml -j 3 --record --out build/signoff/run27w2`, 2 h 57 min on three cores, peak 41.2 GB of
memory), ended `SIGNOFF OPEN ceq (not signed off): 28 passed; open: drc`. Every other check passed in that one run:
lock, design, size, structure, antennas, grid, placement, equivalence, LVS, coverage, crossings, bench, gate-level
simulation, macros, power, parasitics, electrical, corners, slack in every mode and corner, IR drop, mutants,
exceptions, constrained, clocks, sdc, rtl, routing and goals. Its figures match those of the first whole run on run 27
(commit c9f8e2b) wherever both passed. In that first run rtl was also open, because a stale retimed entry left lane
control registers to the check's random cycles, which moved none of them. Commit e6a8d36 takes that entry out.

drc is open and listed in `signoff/pending`. Its front- and back-end rules and wells find no marker, and only six
window rules fail, in 53 windows of 800 um on Activ and Metal1 to Metal5 that overlap the empty notch. The deck divides
each window by its whole area, counting the notch as empty, while its own figure for each, over the part inside the L,
reads 28.2% or more against 25%. Those six rows start with `tool:`, and the project's own check `make check-density`
stands in for them: it measures all 52 windows over the L and passes, with 28.19% as its lowest on run 27. Both whole
runs on run 27 failed the same windows.

Run 27 (commit 3fda7c6) is the layout of the RTL frozen at commit 5732a00, whose solver abandons a solve when the block
loses alignment, a fault that a probe of `CTRL.ENABLE` cleared during a solve found (`make probe-enable`). Every own
check passes on it. The runs of this layout are recorded in `runs/enable.rst`, the ones before in `runs/faults.rst` and
`runs/closing.rst`.

## Targets

Figures are at the slow corner (1.08 V, 125 C) unless marked. Runs are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per carrier | 3.84 Mcps or more | 3.875 Mcps | bench `test=workload`, sign-off runs 24 and 27 |
| Latency, last sample to chip | 21 cycles or less | 20 cycles | bench `test=workload`, sign-off runs 24 and 27 |
| Chips feeding the covariance | 80% or more | 80% | bench `test=workload`, sign-off runs 24 and 27 |
| Solver start slot at word spacings of 20 to 1,000 cycles | slot s + 1, no false `SOLVE_LATE` | pass at 20, 90, 99 and 400 cycles, and 40 to 1,000 in `runs/closing.rst` | `make probe-sweep`, commit 29d6c56 on |
| Solver start at 6, 8, 10 and 12 lanes, words every 20.18 and 40 cycles | slot s + 1, set active from chip 5,120 | pass, 8 of 8 runs (all failed before commit cc23ae9) | `make probe-lanes`, commit cc23ae9 on |
| Solver loss against floating-point eight-iteration CG, 1,350 channel draws a lane count | none in the requirements; the specification states figures by lane count and Ec/N0 at each antenna (0, 10 and 20 dB), bounds where no draw loses over 1 dB | pass; 0.19 dB at most where a bound; largest losses 14.41 dB at 6 lanes, and 20.66 dB at 8 and 16.03 dB at 10 lanes at 20 dB, with 56, 1 and 1 of 1,350 draws over 1 dB | `make loss`, commit b3d5ed0 |
| Solve with `CTRL.ENABLE` cleared at five points, then realigned | abandoned with no set made active, or the model's set | pass, 6 of 6 (3 of 6 failed on the RTL before commit 5732a00) | `make probe-enable`, commit 5732a00 on |
| Bench runs on the RTL | every run passes | 17 of 17 | sign-off runs 24 and 27 |
| Bench coverage, lines and branches | 90% | 98.95% of lines, 98.05% of branches | sign-off runs 24 and 27 |
| Mutants caught | 85%, control 70% | 86.7% (26 of 30), control 95% (19 of 20); the same five survivors | sign-off runs 20, 22, 23, 24 and 27 |
| Utilization over the L | 62% at RTL freeze, 80% limit | 62.8% (5.461 mm2 with the SRAMs) | run 27, `make check-utilization` |
| Cells | about 108,000 | 167,026 synthesized | run 27 |
| Router violations in the final routed database | none | 0 | run 27, `make check-route` |
| Setup and hold after ECO, flow extraction scaled to sign-off's corners, three modes | no negative slack | +0.117 ns setup, +0.095 ns hold | run 27 |
| Decap in free sites | 70% | 91.6% | run 27, `make check-decap` |
| Spare cells | 2% of cell area, 150 um reach | 2.19%, 110.7 um | run 27, `make check-spares` |
| Nothing of `ceq` in the notch, boundary and die area drawing the L | no shape | pass: 0 shapes over the notch on 41 layers | run 27, `make check-notch` |
| Scan shift through all 8 chains | every chain | pass, 8 chains of 4,281 or 4,282 flops | run 27, `make scan-check` |
| Equivalence, last netlist to RTL | proved | proved in two chained proofs | run 27, `make equiv` |
| Four-state reset run | no unknown control output | pass | run 27, `make reset-check` |
| Setup and hold, every mode and corner, sign-off extraction | no negative slack | pass, 63 of 63; setup +0.046 ns, hold +0.082 ns (fast corner) | sign-off run 27 |
| Slew, capacitance, fanout and port buffers (sign-off), SRAM read outputs at 64 fF | clean | pass, 28 of 28; most loaded `A_DOUT` 44.1 fF | sign-off run 27 |
| Structure, equivalence, crossings (sign-off) | pass | pass, 7 of 7, 6 of 6 and 10 of 10 | sign-off runs 24 and 27 |
| Placement, grid, antennas, macros (sign-off) | clean | pass, 3 of 3, 7 of 7, 0 antenna violations, 15 of 15 | sign-off runs 24 and 27 |
| Static IR drop at peak workload | 1.6% | 1.37% VDD (16.5 mV), 0.96% VSS (11.6 mV) | sign-off run 27 |
| LVS | clean | pass, 12 of 12 | sign-off runs 24 and 27 |
| DRC | clean | front- and back-end rules and wells: 0 markers; M3.j passes; window density: 53 windows over the notch on Activ and Metal1 to Metal5 fail as the deck counts them, 28.2% or more over the part inside the L; six `tool:` rows | sign-off run 27 (52 windows in run 24) |
| Global Metal3 density (M3.j) | 35% or more | pass: no M3.j marker in run 27; 36.02% in run 24 | sign-off runs 24 and 27 |
| Window density, 800 um windows over the L (own check standing in for the six `tool:` rows) | 25% to 65% (Activ), 75% (metals) | pass: lowest 28.19% (Activ), 52 windows | run 27, `make check-density` |
| Memory BIST in the final netlist | 21 memories pass | pass: every bench run, `test=mbist` included, on the synthesized and routed netlists | sign-off run 27, gatesim 24 of 24 |
| RTL against the routed netlist (sign-off) | match | pass 7 of 7 in the second whole run on run 27 (2,030 of 108,806 compare points on 20,000 random cycles; 15 registers behind the retimed list, the estimator's FIFO words among them, never changed in those cycles); open in the first, before commit e6a8d36; run 24: pass 7 of 7 | sign-off runs 24 and 27 |
| Routing check (sign-off) | no marker, open or short | pass, 6 of 6 | sign-off runs 24 and 27 |
| Clocks and constraints (sign-off) | pass | pass: clocks 33 of 33, sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3 | sign-off runs 24 and 27 |

Every open item with its figure is in `signoff/pending`, and `runs/README.rst` holds the table of runs with a record
of each. The RTL was first frozen at commit fd16b9e, with 167,171 synthesized cells (2.943 mm2 of cells, 4.467 mm2
with the SRAMs); the outline was fixed from it at 4,170 x 2,780 um, and the spec gives the five taps per rail. The
crossing check then called for the solver's busy flag to be registered on clk before it crosses (commit b0d4259), and
a probe of the slot timeline at slow word spacing found that the solver could abandon a solve one slot early, which
commit 29d6c56 mends (`runs/closing.rst`, section 8). Commit cc23ae9 mends four faults seen at the ports, each with a
test that failed before (`runs/faults.rst`, section 1): the shifts of a committed set, a commit pending over
`hresetn`, the solver below 14 lanes and a TAP capture right after `trst_n`. Commit 5732a00 mends a fifth, found by the
ENABLE probe: a solve ran on over a cleared `CTRL.ENABLE` (`runs/enable.rst`, section 1). The RTL is frozen at commit
5732a00, with 167,026 synthesized cells (2.943 mm2 of cells, 4.467 mm2 with the SRAMs) in the same outline.

## Tests

The test command is `make ci` (`.ci/run` calls it). It lints the RTL and elaborates it at every lane count from 6 to
16, failing on a net with two drivers, runs the unit tests of the model and of the window density check, the model's
loss run of the solver at every lane count against the figures of the specification (`make loss`, about 8 minutes on
eight workers), and the sign-off command's lock, design, bench, coverage and mutant checks. It then synthesizes the full-size design, takes it
through placement with the floorplan and scan check (`scripts/check_floorplan.py`), the early sign-off on the placed
DEF, clock trees, spares, global and detailed routing and the ECO stage, which ends with a rule check of the whole
routed database. It fails on a marker of that check or a negative slack that `signoff/pending` does not list
(`scripts/check_route.py`), fills the metal and proves the last netlist equal to the RTL. It also runs the slot probe
at four word spacings (`make probe-sweep`), at 6, 8, 10 and 12 lanes (`make probe-lanes`), and with `CTRL.ENABLE`
cleared at five points of a solve (`make probe-enable`, six runs of about 40 s). It last passed at commit 2857c11 (`.ci/run` in a
fresh clone with an empty home), in 48 minutes with nothing beside it.

`make signoff` rebuilds everything from a clean checkout to the filled GDS and the hand-off views, runs the project's
own checks (`make own-checks`: decap, spares, utilization, the notch and boundary of the GDS, window density over the
L, route, scan shift, four-state reset, the slot probe at 14 lanes and below, the ENABLE probe, and equivalence) and then the whole sign-off run. Other targets: `make bench`, `make probe-random` (random traffic on every port over 64 seeds), `make all` (synthesis to placement), the single stages
`synth floorplan macros pins pdn scan place cts spares groute decap route eco final gds views`, and `make congestion`
for a map of the global-route overflow.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off, and the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`, with their versions and the step that
each runs. It also uses Verilator, OpenROAD (pictures), KLayout's Python module (the GDS stream), Python 3 with NumPy, and the IHP SG13G2 kit under
`$PDK_ROOT` and the flow platform under `$FLOW_HOME`. Build output goes to `build/`.
