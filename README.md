# ceq: chip-level MMSE equalizer

`ceq` is the chip-level MMSE equalizer of a dual-cell HSDPA handset modem, in IHP SG13G2 at 155 MHz. It takes two
antennas on each of two carriers at two samples per chip, filters each carrier with 64 complex taps on a shared
array of 14 multiply-accumulate lanes, estimates each carrier's channel and block-Toeplitz covariance from the common
pilot, and solves for new weights by conjugate gradients every slot. Equalized chips leave at 24 bits per carrier to
the HS-DSCH despreader. The block holds 21 SRAMs and has AHB-Lite registers and a memory BIST user register on the
chip's TAP. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`.

![Routed layout of ceq, run 20](doc/images/ceq_routed.png)

Routed layout of run 20 (commit fa61391, `make picture-routed`; the same command on run 23 draws this picture byte for
byte): the L outline of 4,170 x 2,780 um with the northeast notch blocked, the SRAM strips along the edges with their
channels open at both ends, and the east stack of covariance and channel banks.

**The design is not signed off.** The whole sign-off run on the filled GDS of run 23 (commit b87d2ea's flow; `signoff
run signoff/ceq.toml -j 3 --record --out build/signoff/whole24`, 6 h 34 min on three cores) ended `SIGNOFF OPEN ceq
(not signed off): 27 passed; open: rtl, drc`, with every failure on the pending list. It passed lock, design, size,
structure, equivalence, placement, bench, coverage, crossings, LVS, antennas, grid, power, gate-level simulation,
parasitics, electrical, corners, slack in every mode and corner, IR drop, macros, mutants, exceptions, constrained,
clocks, sdc, routing and goals. drc is open: its front- and back-end rules and wells find no marker, Metal3 now holds
35.54% of the L against the 35% global minimum (M3.j passes), and only six window rules fail, in 55 windows of 800 um
on Activ and Metal1 to Metal5 that overlap the empty notch. The deck divides each window by its whole area, counting
the notch as empty, while its own figure for each, over the part inside the L, reads 28.2% or more against 25%. Those
six rows in `signoff/pending` start with `tool:`, and the project's own check `make check-density` stands in for
them: it measures all 52 windows over the L and passes, with 28.16% as its lowest. rtl is open: its proof part found
no counterexample, but its random cycles moved none of the registers behind those listed as retimed (53 named), as on
run 22; `make probe-random`, which drives every port of the RTL at random from reset, starts the block in 6 of 64
seeds, and the cause in the check's random cycles was not found. The project's own sequential proof (`make equiv`)
shows the routed netlist equal to the RTL from reset. The runs are recorded in `runs/closing.rst`, sections 14 to 17.

## Targets

Figures are at the slow corner (1.08 V, 125 C) unless marked. Runs are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per carrier | 3.84 Mcps or more | 3.875 Mcps | bench `test=workload`, sign-off run 20 (commit fa61391) |
| Latency, last sample to chip | 21 cycles or less | 20 cycles | bench `test=workload`, sign-off run 20 |
| Chips feeding the covariance | 80% or more | 80% | bench `test=workload`, sign-off run 20 |
| Solver start slot at word spacings of 20 to 1,000 cycles | slot s + 1, no false `SOLVE_LATE` | pass at 20, 90, 99 and 400 cycles, and 40 to 1,000 in `runs/closing.rst` | `make probe-sweep`, commit 29d6c56 on |
| Bench runs on the RTL | every run passes | 17 of 17 | sign-off runs 22 and 23 |
| Bench coverage, lines and branches | 90% | pass, 3 of 3 | sign-off runs 22 and 23 |
| Mutants caught | 85%, control 70% | 86.7% (26 of 30), control 19 of 20; the same five survivors | sign-off runs 20, 22 and 23 |
| Utilization over the L | 62% at RTL freeze, 80% limit | 63.3% (5.505 mm2 with the SRAMs) | runs 22 and 23, `make check-utilization` |
| Cells | about 108,000 | 167,728 synthesized | runs 22 and 23 |
| Router violations | none | 0 | runs 22 and 23, `make check-route` |
| Setup and hold after ECO, flow extraction scaled to sign-off's corners, three modes | no negative slack | +0.060 ns setup, +0.100 ns hold | runs 22 and 23 |
| Decap in free sites | 70% | 91.1% | runs 22 and 23, `make check-decap` |
| Spare cells | 2% of cell area, 150 um reach | 2.16%, 115.1 um | runs 22 and 23, `make check-spares` |
| Nothing of `ceq` in the notch, boundary and die area drawing the L | no shape | pass: 0 shapes over the notch on 40 layers | runs 22 and 23, `make check-notch` |
| Scan shift through all 8 chains | every chain | pass, 8 chains of 4,280 or 4,281 flops | runs 22 and 23 (one netlist), `make scan-check` |
| Equivalence, last netlist to RTL | proved | proved in two chained proofs | runs 22 and 23 (one netlist), `make equiv` |
| Four-state reset run | no unknown control output | pass | runs 22 and 23, `make reset-check` |
| Setup and hold, every mode and corner, sign-off extraction | no negative slack | pass, 63 of 63; run 23 read setup +0.032 ns, hold +0.087 ns | sign-off runs 22 and 23 |
| Slew, capacitance, fanout and port buffers (sign-off) | clean | pass, 28 of 28 | sign-off runs 22 and 23 |
| Structure, equivalence, crossings (sign-off) | pass | pass, 7 of 7, 6 of 6 and 10 of 10 | sign-off runs 22 and 23 |
| Placement, grid, antennas, macros (sign-off) | clean | pass, 3 of 3, 7 of 7, 0 antenna violations, 15 of 15 | sign-off runs 22 and 23 |
| Static IR drop at peak workload | 1.6% | 1.26% VDD (15.2 mV), 0.97% VSS (11.6 mV) | sign-off runs 22 and 23 |
| LVS | clean | pass, 12 of 12 | sign-off runs 22 and 23 |
| DRC | clean | front- and back-end rules and wells: 0 markers; M3.j passes; window density: 55 windows over the notch on Activ and Metal1 to Metal5 fail as the deck counts them, 28.2% or more over the part inside the L; six `tool:` rows | sign-off run 23 |
| Global Metal3 density (M3.j) | 35% or more | 35.54% (33.59% in run 22) | sign-off run 23 |
| Window density, 800 um windows over the L (own check standing in for the six `tool:` rows) | 25% to 65% (Activ), 75% (metals) | pass: lowest 28.16% (Activ), highest 60.74% (Metal4), 52 windows | run 23, `make check-density` |
| Memory BIST in the final netlist | 21 memories pass | pass: every bench run, `test=mbist` included, on the synthesized and routed netlists | sign-off runs 22 and 23, gatesim 24 of 24 |
| RTL against the routed netlist (sign-off) | match | open: the proof part found no counterexample; the random cycles changed none of the registers behind the retimed list (567 named in run 22, 53 in run 23); on the machine before, pass with 1,394 of 109,124 compare points on 20,000 random cycles | sign-off runs 22 and 23; `--only rtl` on run 21 |
| Routing check (sign-off) | no marker, open or short | pass, 6 of 6 | sign-off run 23 |
| Clocks and constraints (sign-off) | pass | pass: clocks 33 of 33, sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3 | sign-off runs 22 and 23 |

Every open item with its figure is in `signoff/pending`, and `runs/README.rst` holds the table of runs with a record
of each. The RTL was first frozen at commit fd16b9e, with 167,171 synthesized cells (2.943 mm2 of cells, 4.467 mm2
with the SRAMs); the outline was fixed from it at 4,170 x 2,780 um, and the spec gives the five taps per rail. The
crossing check then called for the solver's busy flag to be registered on clk before it crosses (commit b0d4259), and
a probe of the slot timeline at slow word spacing found that the solver could abandon a solve one slot early, which
commit 29d6c56 mends (`runs/closing.rst`, section 8). The RTL is frozen at commit 29d6c56, with 167,728 synthesized
cells (2.963 mm2 of cells, 4.487 mm2 with the SRAMs) in the same outline.

## Tests

The test command is `make ci` (`.ci/run` calls it). It lints the RTL, runs the unit tests of the model and of the window density check, and runs the
sign-off command's lock, design, bench, coverage and mutant checks. It then synthesizes the full-size design, takes it
through placement with the floorplan and scan check (`scripts/check_floorplan.py`), the early sign-off on the placed
DEF, clock trees, spares, global and detailed routing and the ECO stage, fails on a router violation or negative slack
that `signoff/pending` does not list (`scripts/check_route.py`), fills the metal and proves the last netlist equal to
the RTL. It also runs the slot probe at four word spacings (`make probe-sweep`). It last passed at commit b87d2ea in
68 minutes.

`make signoff` rebuilds everything from a clean checkout to the filled GDS and the hand-off views, runs the project's
own checks (`make own-checks`: decap, spares, utilization, the notch and boundary of the GDS, window density over the
L, route, scan shift, four-state reset, the slot probe and equivalence) and then the whole sign-off run. Other targets: `make bench`, `make probe-random` (random traffic on every port over 64 seeds), `make all` (synthesis to placement), the single stages
`synth floorplan macros pins pdn scan place cts spares groute decap route eco final gds views`, and `make congestion`
for a map of the global-route overflow.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off, and the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`, with their versions and the step that
each runs. It also uses Verilator, OpenROAD (pictures), KLayout's Python module (the GDS stream), Python 3 with NumPy, and the IHP SG13G2 kit under
`$PDK_ROOT` and the flow platform under `$FLOW_HOME`. Build output goes to `build/`.
