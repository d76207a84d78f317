# Valongo-EDE

Valongo-EDE is the full-duplex DOCSIS echo delay estimator of the cable node SoC, one instance
per RF port. At a programmed timestamp it captures 1,024 complex samples of the transmit
reference and of the receive signal, transforms both with a radix-4 FFT engine, accumulates the
cross-spectrum over 1 to 8 captures, transforms the normalized sum back and reports the bulk
delay, the fractional delay and the phase of the correlation peak on a 64-bit result bus. It is
hardened as one flat ASAP7 block, `valongo_ede`, with nine SRAM macros, at 1.125 GHz.

<img src="doc/valongo_ede_eco.png" alt="routed layout of the leakage-recovery ECO database" height="480">

The picture shows the released database, the leakage-recovery ECO of run eco-2 (make picture),
with the macros highlighted over the routing on M4 to M7. The receive frame banks stand on the
west edge of the 70.3 x 351.5 um die, the transmit frame banks on the east edge and the
accumulator above them. The receive stream and result pins are on the north edge, the transmit
stream pins on the south edge, and the AXI4-Lite, clock, reset, timestamp and scan pins on the
west edge.

## Targets and results

Figures are from sign-off of the frozen database (run full-5) unless the run column says
otherwise. Runs are described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup slack, clk 889 ps at SS, func | >= 0 | +34.8 ps | full-5 |
| Hold slack at SS and FF | >= 0, 10 ps in hand | +37.7 ps SS, +14.4 ps FF | full-5 |
| Shift mode at 200 MHz, setup and hold | >= 0 | +890 ps setup at SS, +14.4 ps hold at FF | full-5 |
| Port register skew from the mean, clk | 44.5 ps | 12.4 ps at SS | full-5 |
| cfg_clk against clk at the register file | 30 ps | 6.4 ps at SS | full-5, own check |
| Clock-pin slew at TT | 60 ps | 37.7 ps | full-5 |
| Static IR drop per rail at TT | 3% | 0.97% VDD, 0.78% VSS | full-5 |
| Power at TT on the workload | | 30.98 mW (25.93 mW in the macros, estimate) | full-5 |
| Estimate time, four captures | 16,000 cycles | 14,638 cycles | bench workload run |
| Outline | 5:1, 52% utilization at start | 70.308 x 351.540 um, 52.52% at start | full-5 |
| Placed cells | about 50,000 | 51,985 | full-5 |
| Synthesized cells | at most 100,000 | 46,064 | full-5 |
| SLVT share | at most 32% | 0% | full-5, own check |
| RVT share after leakage recovery | at least 30% | 83.3% (73.0% before) | eco-2, own check |
| Cell leakage at TT | | 21.9 uW after recovery (29.1 uW before) | eco-2, own check |
| DRC, LVS, routing | clean | clean (DRC on the sampled windows) | full-5 |
| Testbench, coverage, mutants | pass, 90% | pass, 99.6% lines, 97.6% branches, 28 of 30 and 17 of 20 mutants | full-5 |
| Equivalence and RTL comparison of the final netlist | pass | pass | full-5 |

## Status

The frozen design (RTL at commit 5c56006) signs off: `make signoff` gave SIGNOFF PASS for
`valongo_ede`, and the project's own checks passed. The leakage-recovery ECO database has its
own configuration, `valongo_ede_eco`, and the hand-off views are written from it. The
macros' timing and power views are typical-corner only, so macro figures are estimates.

`signoff/pending` is empty. The locked size figure of 100,000 cells is a ceiling on the
synthesized count, set at twice the plan because synthesis settings alone move the count by
about half. The placed count is compared with the specification's estimate in the table above.

## Documents

- [doc/plan.rst](doc/plan.rst): the block plan, with its floorplan, clocking, budgets and the
  RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, registers, result, resets and timing at the ports
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): the abstract, clocks, resets, port budgets, scan,
  power and hand-off files for the two instances in the SoC
- [tools/README.rst](tools/README.rst): the synthesis, layout, simulation and equivalence tools,
  their versions and which runs each step

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout's
Python module, Verilator, Python 3 and the tools listed in tools/README.rst. Sign-off is the
machine's `signoff` command, which the project needs and does not contain: only its SIGNOFF
PASS counts as signed off.

The test command, which CI runs on every landing, is:

    make ci

It runs the reference model's tests, checks that the generated test cases are current, runs
sign-off's lock, design, bench, coverage and mutant checks, builds the layout through placement,
checks the floorplan and scan targets, proves the placed netlist equal to the RTL and runs
sign-off's early checks on the placed DEF. The last line reads `N passed, N failed`.

`make signoff` rebuilds everything from the RTL to the GDS, the leakage-recovery ECO and the
hand-off views, runs the project's own checks and then sign-off of both databases. It takes
about 25 minutes on 15 cores. Other targets: `synth`, `floorplan`, `pdn`, `place`, `cts`,
`route`, `eco`, `finish`, `gds`, `views`, `leakage`, `eco-gds`, `eco-views`, `picture`,
`own-checks`. Build results go to `build/`.

The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC) are in
`build/valongo_ede_eco/views/` after `make eco-views`.
