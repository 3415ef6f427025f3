# Output registers of the weight EBRs

Each engine keeps its weights in 28 `ofu_weight_ram` instances, 128 words of 36 bits written on `clk_host` and read on `clk_sys`. Yosys infers each one as a DP16KD in the pseudo-dual-port shape: `DATA_WIDTH_A = 36` writes on CLKA (`clk_host`), `DATA_WIDTH_B = 36` reads on CLKB (`clk_sys`), and nextpnr configures the tile as `MODE PDPW16KD`. The Yosys map (`lattice/brams_map_16kd.v`, `$__PDPW16KD_`) puts read bits 17 to 0 on DOA and 35 to 18 on DOB, ties OCEA low and OCEB high, and always writes `REGMODE_A = REGMODE_B = "NOREG"`. Every read bit that is used goes to exactly one fabric flip-flop on `clk_sys` with a constant enable and no reset:

| Register | Read bits used | Loads of the register output |
|---|---|---|
| `ofu_engine_layer1.word` | 528 of 540 | 4,512 (fan-out 1 to 20) |
| `ofu_engine_layer2.word_early` | 392 of 396 | 392 |
| `ofu_engine_layer3.word_early` | 64 of 72 | 64 |
| One engine | 984 | 4,968 |
| Four engines | 3,936 | 19,872 |

We studied whether these registers can move into the block's own output registers (`REGMODE = "OUTREG"`). That would save one flip-flop per read bit and start the read path at a register inside the EBR. The study changes no RTL.

## What was read

- nextpnr-ecp5 source: `ecp5/arch.cc` (`getPortClockingInfo`, DP16KD branch) and `ecp5/pack.cc` (`pack_ebr`), with pull requests YosysHQ/nextpnr#423 (timing by REGMODE) and #789 (REGMODE copied to both ports in PDP mode). In PDP mode (`DATA_WIDTH_A = 36`) every output and the read-side inputs are given clock CLKB. The clock-to-out is looked up under the pin's own side (CLKA to DOA) in the table chosen by the REGMODE pair. A PDPW16KD cell is lowered to a DP16KD: CLKR to CLKB, OCER to OCEB, OCEA left open, `REGMODE` copied to `REGMODE_A` and `REGMODE_B`, DO17 to DO0 on DOB and DO35 to DO18 on DOA.
- The installed Trellis database. `tiledata/MIB_EBR*/bits.db` has one bit each for `REGMODE_A` and `REGMODE_B`, the `MODE` enum (DP16KD, PDPW16KD) and the clock inversion muxes. It has no setting that chooses the clock of an output register. `timing/speed_8/cells.json` has four DP16KD tables by REGMODE pair with arcs CLKA to DOA and CLKB to DOB only. It has no PDPW16KD table.
- The installed Yosys techlibs. `lattice/brams_16kd.txt` has no OUTREG option, so `memory_libmap` never sets it. `ecp5/cells_sim.v` declares DP16KD as a black box, and `ecp5/cells_bb.v` declares PDPW16KD with a single `REGMODE` and ports CLKW, CLKR, OCER and DO35 to DO0. Neither has a simulation model.
- The Lattice memory usage guide (TN1264 / FPGA-TN-02204) could not be found with the search tools available. Nothing below rests on it.

## What was run

`flow/ebr/run.sh` builds `flow/ebr/ebr_probe.sv` (one DP16KD in the engine's shape with input registers and a fabric register on the read clock) for each REGMODE pair. It also builds `flow/ebr/pdpw_probe.sv` (the same with a PDPW16KD, `REGMODE = "OUTREG"`). Each is placed and routed out of context on the LFE5U-85F, CABGA554, speed 8, with `clk_write` at 100 MHz and `clk_read` at 200 MHz. Three pairs were placed again with pins to read the tile settings from `--textcfg`. `flow/ebr/paths.py` reads the launch clock of every DO net and the clock-to-out of the worst path from the reports. Halves 1 and 2 keep only DOA or only DOB loaded.

| Block | Halves | Launch clock of the DO nets | Worst clock-to-out |
|---|---|---|---|
| DP16KD NOREG / NOREG | DOA | `clk_read` | DOA10 4.099 ns |
| DP16KD NOREG / NOREG | DOB | `clk_read` | DOB9 4.263 ns |
| DP16KD NOREG / OUTREG | DOA | `clk_read` | DOA10 4.099 ns |
| DP16KD NOREG / OUTREG | DOB | `clk_read` | DOB7 0.718 ns |
| DP16KD OUTREG / OUTREG | DOA | `clk_read` | DOA10 0.738 ns |
| DP16KD OUTREG / OUTREG | DOB | `clk_read` | DOB7 0.718 ns |
| PDPW16KD OUTREG | both | `clk_read` | DOB11 0.718 ns |

No variant has a path from `clk_write` to DOA or DOB. The settings that nextpnr writes for the tile:

```
NOREG_OUTREG_3: EBR0.MODE PDPW16KD  EBR0.PDPW16KD.DATA_WIDTH_R 36  EBR0.REGMODE_A NOREG   EBR0.REGMODE_B OUTREG
OUTREG_OUTREG_3: EBR0.MODE PDPW16KD  EBR0.PDPW16KD.DATA_WIDTH_R 36  EBR0.REGMODE_A OUTREG  EBR0.REGMODE_B OUTREG
pdpw:            EBR0.MODE PDPW16KD  EBR0.PDPW16KD.DATA_WIDTH_R 36  EBR0.REGMODE_A OUTREG  EBR0.REGMODE_B OUTREG
```

The 19 EBR lines of the PDPW16KD run and the DP16KD OUTREG / OUTREG run are identical, including `OCEAMUX OCEA` and `OCEBMUX OCEB`.

## Answers

1. In the engine's shape, nextpnr-ecp5 0.11 times DOA and DOB from CLKB (`clk_sys`) whatever the REGMODE. It takes the DOA delay from REGMODE_A and the DOB delay from REGMODE_B: 4.10 and 4.26 ns unregistered, 0.74 and 0.72 ns registered. With `REGMODE_B` alone set to OUTREG, DOA stays at 4.10 ns and the bitstream has `REGMODE_A NOREG`, so both must be set. That the A-side register is clocked by CLKB in the hardware is what nextpnr assumes, and it agrees with Lattice's PDPW16KD, which has one REGMODE and one read clock for all 36 bits and gives exactly these tile settings. No vendor document, vendor model or board test was available to confirm it.
2. Yes. Both a PDPW16KD with `REGMODE = "OUTREG"` and a DP16KD 36/36 with `REGMODE_A = REGMODE_B = "OUTREG"` pass Yosys (as black boxes) and nextpnr-ecp5 0.11, give the same tile settings, and are timed with all 36 bits from the read clock. Yosys never produces either from an inferred memory.
3. The change is feasible without a new tick. The register that moves is the one behind each read bit (the three in the table), and the block's output register takes its place on the same clock, so the engine latency stays 20 ticks. Two ways to make it:
   - **Netlist step (proposed).** The RTL stays as it is. After `synth_ecp5`, `flow/ebr/absorb.py` looks for each 36/36 DP16KD whose every used read bit drives exactly one TRELLIS_FF on the rising edge of the block's CLKB net, with a constant enable and LSR tied low. It moves the DO pins to the register outputs, deletes the registers, sets both REGMODEs to OUTREG and ties OCEA and OCEB high. The pins keep the Yosys order, so the half order is the one the design has today. It works on a flattened netlist, so it fits after `synth_ecp5` in `flow/synth.sh`, and for `flow/engine/run.sh` after a flatten. Because the rule is generic it must be limited to the engine memories, or the other blocks it matches must be reviewed first (see below).
   - **RTL.** `ofu_weight_ram` would instantiate the DP16KD itself with OUTREG, `read_data` would follow `read_address` by two ticks, and `layer1.word`, `layer2.word_early` and `layer3.word_early` would be deleted, with the layers taking `memory_word` where they took those registers. The initial weight image is loaded today by `$readmemh` into the inferred memory. A direct instance needs INITVAL parameters instead, so a generated parameter file would be needed. Every simulation (units, top, four-state, lint) would also need a DP16KD model in `tb/primitives`, and `flow/synth.sh` would have to declare DP16KD to slang, because `cells_bb.v` does not have it. We do not propose this route.

   Checks it needs: a DP16KD model with output registers, the RTL compared cycle by cycle with the netlist on that model, and faults planted in the model. There is no functional reference for the output registers here. The installed Yosys has only a black box, nextpnr and Trellis have bits and delays only, and the vendor simulation library (Diamond) is not installed. The model can therefore only be checked against the RTL, which holds for the design only if the hardware registers both halves on CLKB. `flow/ebr/dp16kd_outreg.sv` wraps the NOREG model of `tb/gate/dp16kd.sv` with output registers on CLKB, for the 36/36 shape only. `flow/ebr/outreg_check.sh` synthesizes `ofu_weight_ram` with one fabric register behind it (`flow/ebr/weight_probe.sv`), runs `absorb.py` (36 registers into one DP16KD, no TRELLIS_FF left), and compares netlist and RTL over 199,600 reads. The writes run at 125 MHz and the reads at 160 MHz, from the same small address window. The comparison fails on a model without the A-side register and on a model that clocks the A side on CLKA:

   ```
   compared 199600 reads, 0 differ
   PASS
   outreg check: the unregistered_a model fails, as it must (ERROR read 401: RTL 555555555 netlist 55557ffff)
   outreg check: the write_clock_a model fails, as it must (ERROR read 403: RTL fffffffff netlist ffffc0000)
   ```

   Before the change goes into the release flow, it needs the gate-level smoke test (`tb/gate/run.sh`) on the netlist after the step, with the OUTREG model merged into `tb/gate/dp16kd.sv`, and `tb/gate/dp16kd_check.sh` extended to the OUTREG shape. It also needs a board test that reads known weights from every engine.

## Measurements

One engine was synthesized as in `flow/engine/run.sh` (Yosys step only), flattened without further optimization, and run through `absorb.py`. The engine was also placed and routed out of context for four seeds (`flow/engine/engine.lpf`, `clk_sys` at 160 MHz, static placer, carry-end script) before and after the step.

| One engine | Before | After |
|---|---|---|
| TRELLIS_FF | 7,440 | 6,456 |
| TRELLIS_COMB after packing | 8,246 | 8,246 |
| DP16KD | 28, NOREG | 28, OUTREG |
| Nets from EBR read pins | 984 | 984 |
| Loads on those nets | 984 | 4,968 |
| Register-to-logic nets behind the EBRs | 984 | 0 |
| `clk_sys`, seeds 1 to 4 (MHz) | 155.67, 148.10, 155.33, 163.40 | 161.52, 156.25, 153.54, 159.34 |

No critical path of any seed starts at an EBR, before or after. Every one starts at a layer-1 segment register or at a layer-2 MULT18X18D output. The latest arrival at a register fed straight from a read pin falls from between 5.44 and 5.83 ns to between 3.28 and 3.80 ns. Read nets into logic (layer 1) are not listed in nextpnr's net report, so their arrival was not measured separately.

For the whole design (`flow/synth.sh`, 176 DP16KD, 56,896 TRELLIS_FF), the 112 engine memories give 3,936 registers (2,112 `word` and 1,824 `word_early`), which would leave 52,960 FF (63% of 83,640). The count of nets leaving the EBR rows does not change. The 3,936 nets that now run from a flip-flop to the multipliers and bias selects are removed, and layer 1's 2,112 read nets then carry their own fan-out of up to 20 loads from the EBR pins, 19,872 loads in all instead of 3,936. Where those registers are placed today is not known, so the step may add to the routing demand next to the EBR rows as much as it takes away. It was not placed in the whole design.

Applied to the whole netlist without a limit, the rule also takes 773 registers behind 22 other 36-bit blocks in the readout ring, the event FIFO and the spy output (4,709 in 134 blocks). Those were not examined.

## Not settled

- Which clock registers the A half in the hardware. Everything above rests on nextpnr's PDP timing rule and Lattice's PDPW16KD primitive definition, not on a Lattice document, the vendor simulation model or a board test.
- Which output enable gates the A-side register in PDP mode. Yosys ties OCEA low in this shape. The step ties both OCEA and OCEB high, which is right whichever of the two it is.
- The power-up value of the output registers with `GSR = "DISABLED"`. The fabric registers start at zero. The engine's outputs are gated by the valid line, so a different first word would not reach an output, but this was not simulated on the whole design.
- The half order of a 36-bit read. Yosys's inferred map puts DO17 to DO0 on DOA, while nextpnr's lowering of a PDPW16KD puts DO17 to DO0 on DOB. Both write DI17 to DI0 on DIA. The two cannot both match the silicon, and the design depends on the Yosys order today, with or without OUTREG. `tb/gate/dp16kd.sv` follows the Yosys order and is checked against the RTL only. A board test that reads a known weight word through each half would settle it.
- The step was not run in the release flow, and the gate-level smoke test, the whole-design placement and the hold check were not run on the changed netlist.
