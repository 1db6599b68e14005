# ceq: chip-level MMSE equalizer

`ceq` is the chip-level MMSE equalizer of a dual-cell HSDPA handset modem, in IHP SG13G2 at 155 MHz. It takes two
antennas on each of two carriers at two samples per chip, filters each carrier with 64 complex taps on a shared
array of 14 multiply-accumulate lanes, estimates each carrier's channel and block-Toeplitz covariance from the common
pilot, and solves for new weights by conjugate gradients every slot. Equalized chips leave at 24 bits per carrier to
the HS-DSCH despreader. The block holds 21 SRAMs and has AHB-Lite registers and a memory BIST user register on the
chip's TAP. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`.

![Routed layout of ceq, run 11](doc/images/ceq_routed.png)

Routed layout of run 11 (commit 8b0d122, `make picture-routed`): the L outline of 4,170 x 2,780 um with the northeast
notch blocked, the SRAM strips along the edges with their channels open at both ends, and the east stack of
covariance and channel banks.

**The design is not signed off.** A whole sign-off run on the filled GDS of run 10 was stopped after 2 hours in its
DRC density deck; the checks then ran in two groups on run 11 (`runs/signoff_run.rst`). LVS, power, crossings as listed,
structure and equivalence have passed there. Static IR drop fails at 3.5% on the short leg, and the sign-off timing misses setup in func by 0.042 ns and hold
in shift and mbist, modes the flow does not yet repair. Gate-level simulation of the routed netlist passes every
bench run. DRC has not run to its end (its density rules need about five hours). The misses found
so far are in `signoff/pending` with their figures.

## Targets

Figures are at the slow corner (1.08 V, 125 C) unless marked. Runs are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per carrier | 3.84 Mcps or more | 3.875 Mcps | bench `test=workload`, sign-off run of run 10 |
| Latency, last sample to chip | 21 cycles or less | 20 cycles | bench `test=workload`, sign-off run of run 10 |
| Chips feeding the covariance | 80% or more | 80% | bench `test=workload`, sign-off run of run 10 |
| Bench coverage, lines and branches | 90% | 98.9% and 98.0% | sign-off coverage check, commit ef84836 |
| Mutants caught | 85% | 76.7% (23 of 30) | signoff/pending |
| Utilization over the L | 62%, fixed at RTL freeze | 61.8% | run 10, `make check-utilization` |
| Cells | about 108,000 | 167,171 synthesized | run 10 |
| Router violations | none | 0 | runs 10 and 11, `make check-route` |
| Setup and hold after ECO, flow extraction | no negative slack | +0.021 ns setup, +0.101 ns hold | runs 10 and 11 |
| Decap in free sites | 70% | 92.1% | run 10, `make check-decap` |
| Spare cells | 2% of cell area, 150 um reach | 2.04%, 118.2 um | run 10, `make check-spares` |
| Scan shift through all 8 chains | every chain | pass, 7 x 4,280 and 4,279 flops | run 10, `make scan-check` |
| Equivalence, last netlist to RTL | proved | proved in two chained proofs | run 10, `make equiv` |
| Four-state reset run | no unknown control output | pass | `make reset-check` |
| Antennas | none | 0 | sign-off runs of runs 10 and 11 |
| Power grid, placement | clean | pass | sign-off runs of runs 10 and 11 |
| Structure and equivalence (sign-off) | pass | pass, 7 of 7 and 6 of 6 | run 11 |
| Clock-domain crossings (sign-off) | every crossing listed and safe | open: one synchronizer fed by a state decode | signoff/pending |
| Setup and hold, every mode and corner, sign-off extraction | no negative slack | setup -0.042 ns (func); hold -1.285 ns (shift), -0.757 ns (mbist) | run 11, signoff/pending |
| Static IR drop at peak workload | 1.6% | 3.50% VDD, 3.43% VSS (fail) | run 11, signoff/pending |
| LVS | clean | pass, 12 of 12 | run 11 |
| DRC and fill density | clean | not run to its end | run 11 |
| Memory BIST in the final netlist | 21 memories pass | pass: every bench run, `test=mbist` included, on the routed netlist | run 11, sign-off gatesim 24 of 24 |
Every open item with its figure is in `signoff/pending`, and `runs/README.rst` holds the table of runs with a record
of each. The RTL was frozen at commit fd16b9e, with 167,171 synthesized cells (2.943 mm2 of cells, 4.467 mm2 with
the SRAMs); the outline was fixed from it at 4,170 x 2,780 um, and the spec gives the five taps per rail.

## Tests

The test command is `make ci` (`.ci/run` calls it). It lints the RTL, runs the model's unit tests, and runs the
sign-off command's lock, design, bench, coverage and mutant checks. It then synthesizes the full-size design, takes it
through placement with the floorplan and scan check (`scripts/check_floorplan.py`), the early sign-off on the placed
DEF, clock trees, spares, global and detailed routing and the ECO stage, fails on a router violation or negative slack
that `signoff/pending` does not list (`scripts/check_route.py`), fills the metal and proves the last netlist equal to
the RTL. It passed at commit 6207f06 from an empty home in 47 minutes.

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
