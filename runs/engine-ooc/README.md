# Network engine, out of context

One `ofu_engine` was synthesized alone with its hierarchy kept and placed and routed on the LFE5U-85F (CABGA554, speed 8) out of context, with clk_sys constrained to 160 MHz and clk_host to 125 MHz. The 160 MHz target leaves a third of margin over the 120 MHz system clock. The engine keeps its fixed latency of 20 ticks in every attempt, so the pipeline was rebalanced inside that budget and never lengthened.

## Commands

```
flow/engine/run.sh          # multiplier check, equivalence proof, synthesis, counts, nextpnr seeds 1, 2 and 3
OFU_ENGINE_QUARTER=1 flow/engine/run.sh   # the same, placed in the quarter of engine 1 (attempt 8q)
```

The script runs, from the checkout root:

```
sh flow/engine/multiplier_check.sh
TMPDIR=/tmp yosys -q -l build/engine/equivalence.log flow/engine/equivalence.ys
TMPDIR=/tmp yosys -q -l build/engine/synth.log -p "read_slang ... -v $(yosys-config --datdir)/ecp5/cells_bb.v ...; script flow/engine/synth.ys"
python3 flow/engine/module_counts.py build/engine/ofu_engine.json ofu_engine --multipliers 39 --ebr 28
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --lpf-allow-unconstrained \
  --json build/engine/ofu_engine.json --lpf flow/engine/engine.lpf --placer static --seed N \
  --report build/engine/report_seedN.json --log build/engine/nextpnr_seedN.log
python3 flow/engine/timing_summary.py build/engine/report_seed1.json build/engine/report_seed2.json build/engine/report_seed3.json
```

The three seeds run side by side, one core each. The script exits non-zero when any clock misses its constraint, so it fails today. The engine ports are not pins out of context, so `--lpf-allow-unconstrained` is used here only. The weight memories are synthesized without an image (INIT_DIR empty), which does not change the logic.

## Attempts

| Attempt | Change | LUT4 + 2 CCU2C (Yosys) | TRELLIS_COMB | TRELLIS_FF | clk_sys seed 1 | clk_sys seed 2 | clk_sys seed 3 | clk_host |
|---|---|---|---|---|---|---|---|---|
| 0 | fabric multipliers as plain partial-product sums | 18,549 | 18,995 | 4,191 | 128.8 MHz | 127.6 MHz | not run | 212 MHz or more |
| 1 | row pairs and binary adders on explicit carry chains | 9,914 | 12,208 | 4,235 | 138.4 MHz | 135.7 MHz | not run | 230 MHz or more |
| 2 | register inside every fabric multiplier, activation merged into the next layer's operand select | 9,885 | 12,179 | 7,922 | 127.2 MHz (placed) | 132.5 MHz (placed) | not run | 142 MHz or more (placed) |
| 3 | sums of layers 2 and 3 split from their accumulators, multipliers of layers 2 and 3 in one tick | 9,527 | 11,885 | 6,860 | 148.5 MHz | 151.6 MHz | 141.3 MHz | 208 MHz or more |
| 4 | weights of layers 2 and 3 read a tick early, operand select merged into the row pairs, MULT18X18D operands a tick early | 9,466 | 11,824 | 8,618 | 155.6 MHz | 143.4 MHz | 148.7 MHz | 223 MHz or more |
| 5 | operand and phase registers kept per multiplier, a copy of first-layer lane 0 for the fresh operands | 9,691 | 12,049 | 8,837 | 153.3 MHz | 152.9 MHz | 156.4 MHz | 201 MHz or more |
| 6 | 13 more MULT18X18D: layer-2 multipliers 26 and 37 to 42, layer-3 multipliers 0 to 5 | 8,747 | 10,741 | 8,533 | 154.9 MHz | 162.9 MHz | 163.8 MHz | 212 MHz or more |
| 7a | MULT18X18D instantiated with input, pipeline and output registers, operand select straight into the block | not recorded | not recorded | not recorded | 154.0 MHz | 140.6 MHz | 131.4 MHz | 196 MHz or more |
| 7 | MULT18X18D input and output registers, fabric operand register kept for multipliers 0 to 26 | 8,750 | 10,744 | 7,289 | 166.3 MHz | 167.1 MHz | 157.6 MHz | 196 MHz or more |
| 8 | no change of the engine's datapath: the carry-chain head map of the flow, write-port copies per layer, layer 1 bias-phase copies (commits 514d272 to 7047bdf) | 9,202 | 9,204 | 7,451 | 136.5 MHz | 141.9 MHz | 161.1 MHz | 276 MHz or more |
| 8q | attempt 8 placed in the quarter of the die that `flow/floorplan.py` gives engine 1 (`OFU_ENGINE_QUARTER=1`) | 9,202 | 9,204 | 7,451 | 167.2 MHz | 143.2 MHz | 167.6 MHz | 276 MHz or more |
| 9 | lane 0's activation for the fresh operands ahead of a kept 8-bit register instead of behind a kept copy of the 20-bit sum | 9,202 | 9,204 | 7,459 | 167.0 MHz | 150.3 MHz | 164.9 MHz | 287 MHz or more |
| 9q | attempt 9 in the quarter of engine 1 | 9,202 | 9,204 | 7,459 | 163.6 MHz | 147.7 MHz | 154.1 MHz | 249 MHz or more |

Every attempt has 28 DP16KD. Attempts 0 to 5 have 26 MULT18X18D and miss 160 MHz on every seed. Attempt 6 has 39 MULT18X18D, meets 160 MHz on seeds 2 and 3 and misses it by 3.2% on seed 1. Attempt 7 met 160 MHz on seeds 1 and 2 and missed it by 1.5% on seed 3. Attempt 8 is the same datapath with the current flow. Attempt 9 is the current RTL. It misses 160 MHz on one seed of three free on the die (150.3 MHz) and on two of three in its quarter of the die (147.7 and 154.1 MHz). The routing runs of attempt 2 stopped before they finished, so only its placement estimates exist. The latency stays at 20 ticks and the initiation interval at 3 ticks in every attempt, and the accumulator widths are those of the specification.

### Attempt 0

Yosys merges every multi-operand sum into one `$macc` cell and maps it to a carry-save tree of full adders, two LUT4 per bit and row, closed by one carry chain. A fabric 8x8 multiplier took 163 LUT4 and 8 CCU2C, and the engine 18,995 comb cells, about three times the plan's 6,800. The critical path ran from a layer 1 operand register through five LUT levels and a carry chain to the product register, with 5.6 ns of its 7.8 ns in routing:

```
Info:   clk-to-q  0.40  0.40 Source layer1.operand_TRELLIS_FF_Q_52.Q
Info:    routing  2.23  2.62 Net layer1.operand[162] (73,51) -> (52,59)
...
Info: Max frequency for clock  'clk_sys': 128.77 MHz (FAIL at 160.00 MHz)
```

### Attempt 1

The multiplier now adds its eight rows as a binary tree on explicit CCU2C chains (`ofu_row_pair_add`, `ofu_carry_add`). The first level folds the partial-product AND gates into the carry-chain LUTs. Its generate is taken from the LUT's C = D = 0 quarter, which is correct because a bit whose propagate is 0 holds two equal terms. A multiplier is 36 CCU2C (72 comb cells) and no LUT4. `flow/engine/equivalence.ys` proves with a SAT miter against the Yosys CCU2C model that the carry-chain branch equals the behavioural branch that simulation uses. The critical paths moved to the accumulators of layers 2 and 3:

```
layer2.product[0] -> layer2.accumulator[1]    logic 1.81 ns, routing 5.02 ns, one net of 1.60 ns
layer3.product[4] -> layer3.output1           logic 2.26 ns, routing 4.71 ns
Info: Max frequency for clock  'clk_sys': 138.43 MHz (FAIL at 160.00 MHz)
```

### Attempt 2

Merging each layer's activation into the next layer's operand select freed two ticks, and the output stage gave a third. They were spent on a register after the row pairs of every fabric multiplier (and a second register after each MULT18X18D), so no multiplier stage holds more than one carry chain. The class sums of layer 2 (seven operands plus the accumulator) and the output sums of layer 3 are unchanged. After placement the estimate is 127.2 and 132.5 MHz, against 119.6 and 121.4 MHz for attempt 1 at the same point.

### Attempt 3

The critical paths of attempts 1 and 2 were adders of up to eight operands (six products, a bias and the rotating accumulator in layer 2, and three products, a bias and the accumulator in layer 3), which Yosys maps to four or five LUT levels ahead of a carry chain. We split each of them in two stages. Layer 2 first forms two partial class sums of at most three products each (the bias rides in the upper one), and the accumulator then adds only those two. Layer 3 first registers the even and odd sums of three products. The two ticks came from the multipliers of layers 2 and 3: the fabric multipliers lost their inner register (row pair, quad and product chains in one tick) and the MULT18X18D lost its second output register. The worst paths are now a three-chain multiplier, an EBR read and a MULT18X18D:

```
layer3.word -> row pair -> quad -> product -> layer3.product[0]      6.73 ns, logic 2.65, routing 4.08
g_memory[19] DP16KD -> layer2.word                                   6.60 ns, logic 4.10, routing 2.50
layer2.operand -> MULT18X18D -> layer2.product[0]                    7.08 ns, logic 3.46, routing 3.62
```

### Attempt 4

The weights of layers 2 and 3 depend only on the bank and region of the pair, so they are read one tick earlier and pass through two registers. The first one takes the 4.1 ns clock-to-output of the DP16KD alone. The spare tick moves the operand select of the fabric multipliers into the row-pair stage, so the multipliers keep their inner register (two chains per stage). The inputs of MULT18X18D 0 to 25 in phase p all complete in phase p of layer 1, so their operands are taken from the layer 1 lanes one tick before the fabric operands and the DSP gets a register at each side. The worst paths are now a MULT18X18D and the operand path of neurons 5 and 10 of layer 1 (lane register, activation, select, row-pair chain):

```
layer2.dsp_operand -> MULT18X18D -> layer2.product_next              6.43 ns, logic 3.46, routing 2.97
layer1.lane[0] -> activation -> layer2 operand -> row pair chain     6.97 ns, logic 1.99, routing 4.99
```

Synthesis had merged the 208 DSP operand registers into 80, since registers of multipliers with equal selects have equal inputs, and merged every one-hot phase copy into one register. Each merged register drives several MULT18X18D or a few hundred select LUTs.

### Attempt 5

The operand registers of the MULT18X18D and the phase registers of every select and accumulator are written in `(* keep *)` blocks, so each stays next to its loads. Lane 0 of layer 1 has a kept copy that feeds only the fresh operands of layer 2 (neuron 5 in phase 0, neuron 10 in phase 1). No seed ends on a MULT18X18D path any more. All three seeds end on the fresh-operand path, with about 2 ns of logic and 4.5 ns of routing (seeds 1 and 3 shown):

```
Info: Critical path report for clock 'clk_sys' (posedge -> posedge):
layer1.lane0_copy -> activation_copy -> layer2.operand -> g_multiply[39] row pair -> pair[0]   6.52 ns, logic 1.99, routing 4.53
layer1.lane0_copy -> activation_copy -> layer2.operand -> g_multiply[38] row pair -> pair[3]   6.40 ns, logic 1.82, routing 4.58
Info: Max frequency for clock  'clk_sys': 156.43 MHz (FAIL at 160.00 MHz)
```

This is where the attempts with 26 MULT18X18D stopped. The path holds a lane register, the activation (two LUT levels), the three-way select and a row-pair carry chain, and it feeds the six fabric multipliers 37 to 42 of layer 2. The tick in which it runs cannot be split without a tick that the 20-tick schedule no longer has. Layer 2 phase 0 needs neuron 5, which completes in layer 1 phase 1, so this path sits on the longest chain of the schedule. A further attempt would have to take the saturation of these two neurons out of the path, for example by forming the sign and overflow flags of lane 0 beside its carry chain.

### Attempt 6

The engine exceeds the plan's 6,800 LUTs, so 13 fabric multipliers per engine move into MULT18X18D blocks, which takes the 52 spare blocks of the device for four engines. We chose the multipliers whose fabric version held the worst paths or could take a DSP without a new tick:

- Layer-2 multipliers 37 to 42 take neuron 5 (phase 0) or neuron 10 (phase 1) from the first layer's activation on the tick it completes. As fabric multipliers they carried the limit of attempt 5 (lane register, activation, select, row-pair chain). As MULT18X18D blocks the select ends in a kept operand register, the weight gets a register of its own, and the block and the product register take the following tick, which the fabric multiplier spent on its quad and product chains.
- The six layer-3 multipliers take the second layer's activation in phase 0 in the same way, with the accumulator, activation and select ahead of the row-pair chain. They are changed like layer-2 multipliers 37 to 42.
- Layer-2 multiplier 26 reads inputs 3, 8 and 14, which complete in the matching phase of the first layer, so it joins multipliers 0 to 25 with an operand taken from the lanes a tick early.

The product of every multiplier still reaches the class sums on the same tick, so the schedule, the weight words, the 28 EBR and the 20-tick latency are unchanged. No fabric multiplier now has an activation in its operand path. The 54 multipliers of layer 1 stay in the fabric, because their operands are registered features and a DSP there would shorten no path. The self-check (6,000 pairs against the model) and the unit testbench pass.

All three seeds now end on a MULT18X18D between two registers. Its 3.07 ns from input to output and the 0.40 ns clock-to-output leave 2.78 ns for the two nets at 160 MHz:

```
seed 1: layer2.word -> g_multiply[8] MULT18X18D -> product_next               6.46 ns, logic 3.46, routing 3.00
        Net layer2.g_multiply[8].g_dsp_early.dsp_product[10] (59,58) -> (86,59)   1.95 ns
seed 2: layer2.g_multiply[40].operand -> MULT18X18D -> layer2.product[40]     6.14 ns, logic 3.46, routing 2.68
seed 3: layer2.g_multiply[3].operand -> MULT18X18D -> product_next            6.10 ns, logic 3.46, routing 2.64
Info: Max frequency for clock  'clk_sys': 163.83 MHz (PASS at 160.00 MHz)
```

Seed 1 misses because the placer put the output register of multiplier 8 27 columns away from its block, next to the class sums. The same path type was present in attempts 4 and 5 at 6.43 ns, so the change has not made it worse. Using the block's own input and output registers would leave only one net outside the DSP, but that needs the MULT18X18D instantiated directly with a simulation model and a proof of its mapping, which was not done here.

### Attempt 7

The MULT18X18D is now instantiated directly in `ofu_dsp_multiply`, with its A and B input registers and its output register clocked by CLK0, CE0 tied high and RST0 low. These take the place of the fabric registers around the block, so a DSP placed far from its logic costs one net per tick instead of two nets and the 3.07 ns of the multiplier in one tick. The engine keeps its schedule, the 20-tick latency and the initiation interval of 3 ticks. Every product still reaches the class sums on the tick it did before:

| Multipliers | Before | Now |
|---|---|---|
| layer 2, 0 to 26 | operand register, bare block, two product registers | operand register, block input registers, block output register |
| layer 2, 37 to 42, and layer 3 | operand and weight registers, bare block, product register | select into the block input registers, block output register |

The first try (7a) used the block's pipeline register for multipliers 0 to 26 and fed their operand select straight into the block. Its routing failed at first, because the cascade inputs SRIA and SRIB had been tied to ground and nextpnr found no route for a constant there (`Failed to find a route for arc 464 of net $PACKER_GND_NET`). They are now left unconnected, as the Yosys DSP mapping leaves them. With routing fixed, 7a was slower than attempt 6, because the lane register, the activation and the select now had to reach the fixed DSP site in one tick:

```
seed 2: layer1.lane[1] -> activation -> layer2.g_multiply[3] select -> MULT18X18D.B4   7.11 ns, logic 0.98, routing 6.14
        Net lane1_fresh[12] (74,84) -> (31,59) 3.82 ns
seed 3: layer1.lane0_copy -> activation -> layer2.g_multiply[6] select -> MULT18X18D.B4  7.61 ns, logic 0.98, routing 6.63
```

Attempt 7 spends that spare tick on a fabric operand register for multipliers 0 to 26, which the placer can put between the lanes and the block, and the pipeline register is not used. The FF count drops by 1,244 and the LUT count is unchanged. All three seeds now end on the net from the block's output register to the class sums of layer 2:

```
seed 1: g_multiply[26] MULT18X18D.P0 -> layer2.class_high carry chain                   6.01 ns, routing 1.91 ns on the first net
seed 3: g_multiply[26] MULT18X18D.P6 -> layer2.class_high carry chain                   6.35 ns
        Net layer2.product[262] (45,10) -> (99,11) 2.83 ns
Info: Max frequency for clock  'clk_sys': 157.55 MHz (FAIL at 160.00 MHz)
```

The class sums add products of blocks in several DSP columns, so some net from a block to its adder is always long. nextpnr times a block with input and output registers as two register endpoints (setup 0.03 ns at A and B, 0.53 ns from CLK0 to P in the speed-8 database) and does not time the path inside it. The database gives 2.70 ns from A or B to P for the unregistered block, which suggests that the inner path is well inside the 8.3 ns of the 120 MHz tick, but that figure is not a timed path.

#### Multiplier model and its check

Verilator and Icarus simulate the block with `tb/primitives/mult18x18d.sv`, a behavioural model of the configurations that the engine and the check use: the A, B and output registers each absent or on CLK0 with CE0 and a synchronous RST0, registers starting at zero, no pipeline register, and P equal to the 36-bit product of A and B, each signed when its SIGNEDA or SIGNEDB input is high. Any other setting stops elaboration, and the cascade outputs and SIGNEDP are driven unknown.

The installed Yosys (0.69) has no MULT18X18D simulation model. Its `ecp5/cells_sim.v` holds DP16KD and the logic cells only, and the block exists in `ecp5/cells_bb.v` as a black box and in `lattice/dsp_map_18x18.v`, the mapping of a Yosys multiply to the block. The model could therefore not be compared with a Yosys model. `flow/engine/multiplier_check.sh` compares it with what the installed Yosys means by the block instead:

- Yosys synthesizes three plain products with `synth_ecp5` (18 by 18 signed, 18 by 18 unsigned, and the engine's former `weight * $signed({1'b0, operand})`). Each netlist must hold exactly one MULT18X18D and no other cell. The netlists, simulated with the model, must give the plain product for all 65,536 weight and operand pairs of the engine and for 200,009 full-width pairs, corner values included.
- The same flow synthesizes `ofu_dsp_multiply`, which must again be one MULT18X18D and nothing else. The RTL and this netlist take all 65,536 weight and operand pairs, one per clock, and each product must equal the behavioural product two clocks later.

Both simulations run in Icarus and in Verilator and must print PASS. We broke the model (SIGNEDA ignored) and the wrapper (output register removed) once each, and the check failed both times, with 100,011 mismatches and with products one clock early. The unit testbench also fails at its first pair when the output register is removed.

### Attempt 8

The engine was run again on the RTL of 7047bdf, which changes no datapath of attempt 7 but adds the kept write-port copies of each layer and the layer 1 bias-phase copies, with the flow's carry-chain head map (`flow/carry/carry_heads.v`). The map adds one LUT4 per chain head and removes the feed-in and feed-out slices, so Yosys counts 452 LUTs more and nextpnr packs the engine into 9,204 logic cells instead of 10,744.

Seeds 1 and 2 now miss 160 MHz by far (136.5 and 141.9 MHz), on the fresh-operand path of attempt 5: the kept copy of lane 0, the activation, the operand select of layer-2 multipliers 37 to 42 and the MULT18X18D's B input register. Out of context the placer spreads the engine over the whole die, and the net from the activation to the select crosses the die:

```
seed 1: layer1.lane0_copy -> activation_copy -> hidden1_fresh[6] -> g_multiply[39] select -> MULT18X18D.B6   7.32 ns
        Net hidden1_fresh[6] (109,79) -> (52,59) 3.53 ns
seed 2: Net hidden1_fresh[1] (99,80) -> (65,59) 2.90 ns, then operand[1] (65,59) -> (36,58) 1.82 ns          7.05 ns
```

In the whole design the engine has a quarter of the die (run F), so attempt 8q places it in the quarter of engine 1 (x 32 to 60) with `flow/engine/quarter.py`. Seeds 1 and 3 then meet 160 MHz with 4% to spare (167.2 and 167.6 MHz). Seed 2 still misses it on the same path, now along the quarter's height: the select sits between the lanes and the multiplier rows and the block is three multiplier rows away.

```
seed 2, quarter: Net hidden1_fresh[1] (51,65) -> (40,52) 1.56 ns, Net operand[1] (40,52) -> (40,10) 2.59 ns   6.98 ns
Info: Max frequency for clock  'clk_sys': 143.23 MHz (FAIL at 160.00 MHz)
```

This path has no spare tick (attempt 5), so the fix left is placement: the six fresh multipliers in the multiplier row nearest the first layer's lanes, or a kept copy of the select per block row. Neither was tried.

### Attempt 9

The fresh-operand path of attempt 8 spends two LUT levels on the activation of lane 0 before its long net. The activation now sits ahead of the register: lane 0's sum goes through its own copy of the activation into a kept 8-bit register (`hidden_fresh`), which replaces the kept copy of the 20-bit sum. The register is loaded on the same edge as before with the same value, so the schedule and the outputs do not change (the engine unit testbench passes on 5,249 pairs). The tick behind the register now holds only the operand select and the net to the block, and the two LUT levels join the lane 0 adder, which stays inside the first layer.

Free on the die the worst seed goes from 136.5 to 150.3 MHz and two of three seeds meet 160 MHz. In the quarter the worst seed goes from 143.2 to 147.7 MHz, but seeds 1 and 3 lose 3.6 and 13.5 MHz, and only seed 1 meets 160 MHz. The limits now spread over three path kinds, each with a net that runs along the quarter's height between a multiplier row and the logic of another row:

```
free, seed 2:    layer1.segment[2] -> lane 0 adder -> activation -> hidden_fresh                   6.65 ns
quarter, seed 2: layer2 MULT18X18D.P2 (49,10) -> class_high carry chain (38,53), first net 3.11 ns   6.77 ns
quarter, seed 3: layer2.accumulator -> activation -> hidden2_fresh -> layer3 select -> MULT18X18D (36,10), last net 3.19 ns   6.49 ns
```

The third is the same fresh-operand structure between layers 2 and 3. Moving that activation ahead of its register would lengthen the accumulator path, which is itself near the limit, and was not tried.

### Attempt 10

Commits 064e0f9 to 379888c write the layer-1 segment and lane sums and the layer-2 class sums and accumulators as pairs of carry chains (`ofu_carry_add`, and `ofu_select_add`, which folds the lane select or the accumulator clear into the chain LUTs) in place of the carry-save trees that Yosys builds for three and four operands. A product lies within ±32,640 and a bias within 16 bits, so two terms fit 17 bits, four fit 18 and both class halves 19. The registered widths and the wrap-around of the lanes and accumulators are unchanged.

| Per engine | Attempt 9 (1679951) | Attempt 10 (379888c) |
|---|---|---|
| LUT4 + 2 CCU2C (`module_counts.py`) | 9,202 | 8,204 |
| layer 1, layer 2 | 6,299, 2,491 | 5,632, 2,160 |
| TRELLIS_COMB | 9,204 | 8,246 |
| FF | 7,459 | 7,440 |
| clk_sys, seeds 1 to 6 (MHz) | 167.0, 150.3, 164.9, 159.7, 162.8, 159.7 | 159.3, 159.9, 162.4, 155.8, 162.5, 158.5 |

The mean over six seeds is 159.7 MHz against 160.7 MHz, and the worst seed 155.8 against 150.3. Every seed now ends on the net from a layer-2 MULT18X18D into the class-sum chains (6.28 ns on seed 1). `flow/engine/equivalence.ys` proves the carry adder at 17, 18 and 19 bits and the select adder at 20 and 21 bits, and fails on a wrong carry input and on a wrong select-adder INIT. A side-by-side simulation of the old and new engine (four seeds of 300,000 ticks, extreme weights and features, weight writes throughout), once on the behavioural adders and once on the CCU2C model, showed no difference on any output and caught four planted faults. The engine and weight-bank testbenches, lint, the four-state run and `make top-test` pass. The engine was not timed in its quarter of the die.

## Resources against the specification

| Item | Specification | Synthesized | Note |
|---|---|---|---|
| MULT18X18D | 26 | 39 | layer-2 multipliers 0 to 26 and 37 to 42, layer-3 multipliers 0 to 5, input and output registers in the block |
| Fabric 8x8 multipliers | 77 | 64 | 54 + 10 `ofu_fabric_multiply` (layer 1, layer-2 multipliers 27 to 36) |
| EBR | 28 (15, 11, 2) | 28 DP16KD | 36-bit words, one `ofu_weight_ram` each |
| LUT per engine | 6,800 (plan) | 8,750 LUT4 + 2 CCU2C, 10,744 comb cells after packing (attempt 7) | 29% to 58% over the plan |

The multiplier split differs from the specification, which still gives 26 and 77, and must be updated with it. Per-module counts of attempt 6 (Yosys, hierarchy kept, CCU2C counted as two LUTs). Attempt 7 has the same LUT counts within 3, and 7,289 FF in all (layer 2 2,243, layer 3 314):

| Module | Instances | LUT4 | CCU2C | LUT4 + 2 CCU2C | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|
| ofu_engine | 1 | 3,191 | 2,778 | 8,747 | 8,533 | 28 | 39 |
| ofu_engine_layer1 | 1 | 1,622 | 2,148 | 5,918 | 4,490 | 0 | 0 |
| ofu_engine_layer2 | 1 | 1,232 | 592 | 2,416 | 3,299 | 0 | 33 |
| ofu_engine_layer3 | 1 | 295 | 38 | 371 | 506 | 0 | 6 |
| ofu_fabric_multiply, each | 64 | 0 | 36 | 72 | 40 | 0 | 0 |

Against attempt 5, the 13 multipliers save 944 LUTs in Yosys and 1,308 comb cells after packing per engine, and 304 registers. The 64 fabric multipliers take 4,608 of the 8,747 LUTs (53%), 72 each against the plan's 63. The rest is the first layer's segment and lane sums, biases and operand selects (2,030), the second layer's selects, class sums and accumulators (1,696) and the third layer (371). Splitting the sums in attempt 3 saved about 360 LUTs, and the kept copies of attempt 5 cost about 230 LUTs and 220 registers. Four engines need about 43,000 comb cells after packing, 51% of the device, still well above the plan's 27,200, so the full-design estimate must be raised. The device has no MULT18X18D left, since the four engines use all 156.

## Not met or not checked

- 160 MHz out of context is missed by attempt 10 on four of six seeds (155.8 to 159.9 MHz), as it was by attempt 9 on seed 2 free on the die (150.3 MHz) and on seeds 2 and 3 in its quarter (147.7 and 154.1 MHz), on the paths described under attempt 9. Every seed meets the 120 MHz system clock with 23% or more to spare.
- The MULT18X18D model is checked against the Yosys DSP mapping only, because no vendor or Yosys simulation model is installed. Its register behaviour (CE0, RST0 and the zero start value) is assumed and not compared with any other model. The internal path of a registered block is not timed by nextpnr.
- The gate-level netlist of the whole engine was not simulated. The carry-chain adders are covered by the equivalence proof only, the multiplier netlist by the multiplier check, and the engine behaviour by the RTL testbench against the model.
- The `(* keep *)` copies rely on Yosys keeping registers of kept processes apart. The register counts above show that it does for this version.
- Hold slack is not reported separately, and no seed other than 1, 2 and 3 was run.
