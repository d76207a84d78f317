# Valongo-EDE

Valongo-EDE is the full-duplex DOCSIS echo delay estimator of the cable node SoC, one instance
per RF port. At a programmed timestamp it captures 1,024 complex samples of the transmit
reference and of the receive signal, transforms both with a radix-4 FFT engine, accumulates the
cross-spectrum over 1 to 8 captures, transforms the normalized sum back and reports the bulk
delay, the fractional delay and the phase of the correlation peak on a 64-bit result bus. It is
hardened as one flat ASAP7 block, `valongo_ede`, with nine SRAM macros, at 1.125 GHz.

<img src="doc/valongo_ede_placed.png" alt="placed layout" height="480">

The picture shows the placed block (make place at commit d42150e): the receive frame banks on
the west edge, the transmit frame banks on the east edge and the accumulator above them.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, setup WNS | 889 ps, WNS >= 0 at sign-off | +21.4 ps placed, ideal clocks | place-2, d42150e |
| Placed setup WNS | no worse than -44 ps | +21.4 ps | place-2, d42150e |
| Estimate time, four captures | 16,000 cycles | 14,638 cycles | bench workload run, 5c56006 |
| Outline | 5:1, 52% utilization at start | 70.308 x 351.540 um die, 52.52% | place-2, d42150e |
| Static IR drop per rail | 3% | 1.89% VDD, 2.18% VSS (floorplan estimate) | grid-1, 5c56006 |
| SLVT share | at most 32% of cells | 0% placed | place-2, d42150e |
| RVT share after leakage recovery | at least 30% | not yet measured | |
| Equivalence of the placed netlist with the RTL | equivalent | equivalent | CI, d42150e |
| Testbench, coverage, mutants | pass, 90% lines and branches | pass | CI, d42150e |

Runs are described in [runs/](runs/README.rst).

## Status

The RTL, the reference model, the testbench and the flow through placement are complete. The
clock tree, routing, GDS and the full sign-off are not yet run, so the design is not signed
off. The items still open are listed in the table above.

## Documents

- [doc/plan.rst](doc/plan.rst): the block plan, with its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, result, resets and timing at the ports
- [doc/design_review.rst](doc/design_review.rst): the review table
- [tools/README.rst](tools/README.rst): the synthesis, layout, simulation and equivalence tools,
  their versions and which runs each step

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator,
Python 3 and the tools listed in tools/README.rst. Sign-off is the machine's `signoff` command,
which the project needs and does not contain: only its SIGNOFF PASS counts as signed off.

The test command, which CI runs on every landing, is:

    make ci

It runs the reference model's tests, checks that the generated test cases are current, runs
sign-off's lock, design, bench, coverage and mutant checks, builds the layout through placement,
checks the floorplan and scan targets, proves the placed netlist equal to the RTL and runs
sign-off's early checks on the placed DEF. The last line reads `N passed, N failed`.

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `picture`, `check-floorplan`. Build
results go to `build/`.
