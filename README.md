# ceq: chip-level MMSE equalizer

`ceq` is the chip-level MMSE equalizer of a dual-cell HSDPA handset modem, in IHP SG13G2 at 155 MHz. It takes two
antennas on each of two carriers at two samples per chip, filters each carrier with 64 complex taps on a shared
array of 14 multiply-accumulate lanes, estimates each carrier's channel and block-Toeplitz covariance from the common
pilot, and solves for new weights by conjugate gradients every slot. Equalized chips leave at 24 bits per carrier to
the HS-DSCH despreader. The block holds 21 SRAMs and has AHB-Lite registers and a memory BIST user register on the
chip's TAP. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`.

![Routed layout of ceq, run 18](doc/images/ceq_routed.png)

Routed layout of run 18 (commit 266241c, `make picture-routed`): the L outline of 4,170 x 2,780 um with the northeast
notch blocked, the SRAM strips along the edges with their channels open at both ends, and the east stack of
covariance and channel banks.

**The design is not signed off.** The sign-off checks ran in groups on the filled GDS of run 17 and then of run 18,
which differs from it only in keeping every input port's buffer through repair (`runs/closing.rst`, sections 9 and
10). On run 17, lock, design, bench, coverage, size, structure, equivalence, crossings, grid, placement, antennas,
LVS, power, IR drop, macros, gate-level simulation, parasitics, corners and slack in every mode and corner pass.
Its density rules pass but for nine Activ windows that overlap the notch, which holds nothing of the block, and
the front- and back-end rules of DRC have not run to their end on any run. On run 18, structure, equivalence, crossings, placement, antennas, grid, the electrical checks and slack in every mode and corner pass. Its rtl check finds seven registers of the estimator and output stage that differ from the RTL from matching start states, while the project's own proof shows the netlist equal to the RTL from reset; this is open. Power passes on run 18 too. Its LVS, IR drop, gate-level simulation, clocks, constraint and routing checks were still running when this was written, and nothing of them is claimed. Every open item is in
`signoff/pending` with its figure.

## Targets

Figures are at the slow corner (1.08 V, 125 C) unless marked. Runs are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per carrier | 3.84 Mcps or more | 3.875 Mcps | bench `test=workload`, sign-off bench check at commit b291f0e |
| Latency, last sample to chip | 21 cycles or less | 20 cycles | bench `test=workload`, sign-off bench check at commit b291f0e |
| Chips feeding the covariance | 80% or more | 80% | bench `test=workload`, sign-off bench check at commit b291f0e |
| Bench coverage, lines and branches | 90% | 98.9% and 98.0% (commit ef84836); pass, 3 of 3, at commit b291f0e | sign-off coverage check |
| Mutants caught | 85% | 86.7% (26 of 30), control 19 of 20 | sign-off mutants check, commit d557bc3 |
| Utilization over the L | 62%, fixed at RTL freeze | 62.4% | run 18, `make check-utilization` |
| Cells | about 108,000 | 167,505 synthesized | run 18 |
| Router violations | none | 0 | run 18, `make check-route` |
| Setup and hold after ECO, flow extraction scaled to sign-off's corners, three modes | no negative slack | +0.105 ns setup, +0.091 ns hold | run 18 |
| Decap in free sites | 70% | 91.9% | run 18, `make check-decap` |
| Spare cells | 2% of cell area, 150 um reach | 2.07%, 115.2 um | run 18, `make check-spares` |
| Scan shift through all 8 chains | every chain | pass, 8 x 4,280 flops | run 18, `make scan-check` |
| Equivalence, last netlist to RTL | proved | proved in two chained proofs | run 18, `make equiv` |
| Four-state reset run | no unknown control output | pass | commit b291f0e, `make reset-check` |
| Antennas | none | 0 | run 17, sign-off |
| Power grid, placement | clean | pass, 7 of 7 and 3 of 3 | run 17, sign-off |
| Structure and equivalence (sign-off) | pass | pass, 7 of 7 and 6 of 6 | runs 17 and 18 |
| Clock-domain crossings (sign-off) | every crossing listed and safe | pass, with SOLVE_BUSY registered on clk | runs 17 and 18 |
| Setup and hold, every mode and corner, sign-off extraction | no negative slack | pass, 63 of 63 | runs 17 and 18 |
| Slew, capacitance, fanout and port buffers (sign-off) | clean | pass, 28 of 28 | run 18 |
| Static IR drop at peak workload | 1.6% | 1.37% VDD, 1.05% VSS, 0.352 W | run 17, sign-off |
| LVS | clean | pass, 12 of 12 | run 17 |
| DRC and fill density | clean | density: 9 Activ windows over the notch (pending); other rules not run to their end | run 17 |
| Memory BIST in the final netlist | 21 memories pass | pass: every bench run, `test=mbist` included, on the routed netlist | run 17, sign-off gatesim 24 of 24 |
Every open item with its figure is in `signoff/pending`, and `runs/README.rst` holds the table of runs with a record
of each. The RTL was first frozen at commit fd16b9e, with 167,171 synthesized cells (2.943 mm2 of cells, 4.467 mm2
with the SRAMs); the outline was fixed from it at 4,170 x 2,780 um, and the spec gives the five taps per rail. The
crossing check then called for the solver's busy flag to be registered on clk before it crosses, and the RTL is frozen
again at commit b0d4259, with 167,505 synthesized cells (2.947 mm2 of cells, 4.471 mm2 with the SRAMs) in the same
outline.

## Tests

The test command is `make ci` (`.ci/run` calls it). It lints the RTL, runs the model's unit tests, and runs the
sign-off command's lock, design, bench, coverage and mutant checks. It then synthesizes the full-size design, takes it
through placement with the floorplan and scan check (`scripts/check_floorplan.py`), the early sign-off on the placed
DEF, clock trees, spares, global and detailed routing and the ECO stage, fails on a router violation or negative slack
that `signoff/pending` does not list (`scripts/check_route.py`), fills the metal and proves the last netlist equal to
the RTL. It passed at commit 6046585 from an empty home in 43 minutes.

`make signoff` rebuilds everything from a clean checkout to the filled GDS and the hand-off views, runs the project's
own checks (`make own-checks`: decap, spares, utilization, route, scan shift, four-state reset and equivalence) and
then the whole sign-off run. Other targets: `make bench`, `make all` (synthesis to placement), the single stages
`synth floorplan macros pins pdn scan place cts spares groute decap route eco final gds views`, and `make congestion`
for a map of the global-route overflow.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off, and the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`, with their versions and the step that
each runs. It also uses Verilator, OpenROAD (pictures), KLayout's Python module (the GDS stream), Python 3 with NumPy, and the IHP SG13G2 kit under
`$PDK_ROOT` and the flow platform under `$FLOW_HOME`. Build output goes to `build/`.
