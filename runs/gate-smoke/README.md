# Gate-level smoke test

We synthesized the whole design for the testbench's orbit and ran the `traffic` scenario of the top-level testbench on the netlist instead of the RTL:

```
sh tb/gate/run.sh traffic
```

The script runs the synthesis steps of `flow/synth.sh` (`synth_ecp5 -nowidelut` and the chain-head map) with `ORBIT=60` and the weight images and unpaired tables that `tb/top/run.sh` builds, and writes the netlist back with `write_verilog -noattr`. The build identification keeps its default, as in the RTL run. Verilator then builds `tb/top/ofu_top_tb.sv` with `GATE_NETLIST` defined, which drops the parameters of the `ofu_top` instance and the probes that reach below the top level. Every output frame is compared with the bit-exact model and every latency measured, as in the RTL run.

## Netlist and cell models

The netlist has 112,749 cells. Each cell type takes the model listed below, and the script stops on a cell type without one.

| Cell | Count | Model |
|---|---|---|
| TRELLIS_FF | 57,611 | Yosys library (`common_sim.vh`) |
| LUT4 | 39,398 | Yosys library (`common_sim.vh`) |
| CCU2C | 15,027 | Yosys library (`ccu2c_sim.vh`) |
| TRELLIS_DPR16X4 | 292 | Yosys library (`common_sim.vh`) |
| DP16KD | 172 | `tb/gate/dp16kd.sv` |
| MULT18X18D | 156 | `tb/primitives/mult18x18d.sv` |
| DELAYF | 29 | `tb/primitives/delayf.sv` |
| IDDRX2F | 29 | `tb/primitives/iddrx2f.sv` |
| ODDRX2F | 12 | `tb/primitives/oddrx2f.sv` |
| ODDRX1F | 6 | `tb/primitives/oddrx1f.sv` |
| DELAYG | 5 | `tb/primitives/delayg.sv` |
| IDDRX1F | 5 | `tb/primitives/iddrx1f.sv` |
| EHXPLLL | 2 | `tb/primitives/ehxplll.sv` |
| ECLKSYNCB | 2 | `tb/primitives/eclksyncb.sv` |
| CLKDIVF | 1 | `tb/primitives/clkdivf.sv` |
| ECLKBRIDGECS | 1 | `tb/primitives/eclkbridgecs.sv` |
| TRELLIS_IO | 1 | `tb/gate/trellis_io.sv` |

The Yosys library is read where it is installed (`yosys-config --datdir`, `lattice/cells_sim_ecp5.v` with `NO_INCLUDES`). It has only a black box for DP16KD, so we wrote a model of it. The project models are read first, and Verilator keeps the first definition of a module.

The first build stopped in Verilator on the library's TRELLIS_IO, which Yosys makes of the MDIO buffer and which tests T against `z` (`Unsupported: tristate in top-level IO: 'T'`). Our model in `tb/gate/trellis_io.sv` drives the pad only while T is low, as the BB model of the RTL run does.

The DP16KD model covers the four shapes that the design maps to: 36-bit write with 36-bit or 18-bit read, 18-bit and 9-bit ports with read-before-write, and a synchronous read reset. `tb/gate/dp16kd_check.sh` synthesizes the same shapes from `tb/gate/dp16kd_probe.sv` and compares the netlist with the RTL over 20,000 cycles of random traffic on two unrelated clocks. The run script starts with this check.

```
compared 34284, mismatches 0, nonzero reads 34269 27672 29229 29262 30649 24071 25826
PASS
dp16kd check: the swapped model fails, as it must
```

The chain heads have `CIN` tied to `1'bx`. The first half of each head ignores it, and the run shows no effect of it.

## Result

On commit 5e53d3d with the gate-level files added, the netlist run gives the same figures as the RTL run of the same scenario.

```
timing group 0: 2888 frames, latency 400000.3 ps (48.000 ticks)
crossings 12000, checked exact 2937 transition 3041 outage 0, matched exact 2937 transition 3041 outage 0
frames data 2920 zero 21 sync 3037 silent 0 cut 0, link masked in matched data frames 10 10 18 11
latency 400000.3 to 400000.3 ps, output phase 0 ps, worst transition offset 0 ps
PASS
```

| Step | Wall time |
|---|---|
| Synthesis | 714 s |
| Verilator, 378 MB of netlist and models to 324 MB of C++ (5.3 GB peak) | 697 s |
| C++ build (`-j 4`) | 1,071 s |
| Simulation, 300 µs | 381 s |
| RTL simulation of the same scenario | 46 s |

The run was repeated on the netlist of 2e23a7c (the engine's fresh-operand activation moved ahead of its register, 58,417 TRELLIS_FF, 39,539 LUT4, 15,025 CCU2C): the same figures, 2,937 exact and 3,041 transition frames matched, 48.000 ticks on every frame, PASS after 54 minutes in all (`make gate-smoke`).

## Bad inputs

We ran the script twice on bad inputs, and it failed both times:

- In a copy of the netlist we changed the INIT of one LUT of the output check word (`\u_out_link.bunch_share_LUT4_Z`) from `16'h6996` to `16'h6997`, so its output is wrong whenever its four bunch-counter inputs (bits 11, 10, 8 and 0) are all zero, which at an orbit of 60 is every even bunch. The run with `GATE_NETLIST` set to the copy failed on 1,496 of the 5,978 checked frames.

```
crossings 12000, checked exact 2937 transition 3041 outage 0, matched exact 1468 transition 3014 outage 0
FAIL: 1496 mismatches, 0 frames without output, 0 latency errors, 0 phase errors, 0 probe failures, 0 host failures
gate traffic: FAIL (exit status 1 after 326 s, see .../traffic/sim.log)
```

- With `CORRUPT=9500` the plan expects one wrong frame, and the script kept the executable and failed on that frame alone.

```
ERROR crossing 9500 class 1: output frame 906b00000000000000000000000000000000
FAIL: 1 mismatches, 0 frames without output, 0 latency errors, 0 phase errors, 0 probe failures, 0 host failures
gate traffic: FAIL (exit status 1 after 362 s, see .../traffic/sim.log)
```

## Not checked

- Only `traffic` was run. The script refuses scenarios of another orbit, and the clock-stop scenarios lose the alternation of the CLKDIVF start edge, which the testbench sets inside the primitive model.
- In the netlist run the testbench does not check for masks without an error event, because it reads `link_good` inside the link receivers, and it logs no lane taps. The CRC, bunch and missing-frame counts are still read from top-level nets of the netlist.
- The netlist counts one host reset at time zero, because the reset flop starts at its set value in an `initial` block. The RTL run counts none.
- The simulation has no delays, so it checks function only. Timing is the job of nextpnr.
- There was no four-state run of the netlist.

## Netlist of ac610cd

`make gate-smoke` ran again on a clean clone of ac610cd (the RTL of release 1.0). Synthesis took 270 s and the Verilator build of the netlist 954 s, beside place and route. The netlist has 25,680 LUT4, 15,707 CCU2C, 54,923 TRELLIS_FF, 193 TRELLIS_DPR16X4, 176 DP16KD and 156 MULT18X18D, each with the model of the table above. The traffic scenario passed in 145 s:

```
crossings 12000, checked exact 2937 transition 3041 outage 0, matched exact 2937 transition 3041 outage 0
latency 400000.3 to 400000.3 ps, output phase 0 ps, worst transition offset 0 ps
PASS
gate traffic: PASS in 145 s
```

Only the traffic scenario runs on the netlist. The clk_host probes of the newer top-level cases are left out of netlist builds, so those cases do not run there.

## Netlist of 43d130b, small reset groups in the D logic

`sh tb/gate/run.sh traffic` on the worktree of 43d130b, whose synthesis moves every synchronous reset shared by fewer than eight flip-flops into the D logic (`flow/small_resets.py`, 796 flip-flops in 309 groups with this testbench's orbit, proved equal before the rewrite). It ran beside three place-and-route runs. The traffic scenario passed in 184 s:

```
crossings 12000, checked exact 2937 transition 3041 outage 0, matched exact 2937 transition 3041 outage 0
latency 400000.3 to 400000.3 ps, output phase 0 ps, worst transition offset 0 ps
PASS
gate traffic: PASS in 184 s
```
