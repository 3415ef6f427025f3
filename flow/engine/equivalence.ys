# ROW PAIR ADDER
read_slang --blackboxed-module CCU2C rtl/engine/ofu_ccu2c.sv rtl/engine/ofu_row_pair_add.sv --top ofu_row_pair_add
rename ofu_row_pair_add gate
read_verilog +/lattice/common_sim.vh +/lattice/ccu2c_sim.vh
hierarchy -top gate
flatten -wb
proc
design -stash gate
read_slang -U SYNTHESIS rtl/engine/ofu_row_pair_add.sv --top ofu_row_pair_add
rename ofu_row_pair_add gold
proc
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
design -reset

# CARRY ADDER, 10 BITS
read_slang --blackboxed-module CCU2C -G WIDTH=10 rtl/engine/ofu_ccu2c.sv rtl/engine/ofu_carry_add.sv --top ofu_carry_add
rename ofu_carry_add gate
read_verilog +/lattice/common_sim.vh +/lattice/ccu2c_sim.vh
hierarchy -top gate
flatten -wb
proc
design -stash gate
read_slang -U SYNTHESIS -G WIDTH=10 rtl/engine/ofu_carry_add.sv --top ofu_carry_add
rename ofu_carry_add gold
proc
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
design -reset

# CARRY ADDER, 12 BITS
read_slang --blackboxed-module CCU2C -G WIDTH=12 rtl/engine/ofu_ccu2c.sv rtl/engine/ofu_carry_add.sv --top ofu_carry_add
rename ofu_carry_add gate
read_verilog +/lattice/common_sim.vh +/lattice/ccu2c_sim.vh
hierarchy -top gate
flatten -wb
proc
design -stash gate
read_slang -U SYNTHESIS -G WIDTH=12 rtl/engine/ofu_carry_add.sv --top ofu_carry_add
rename ofu_carry_add gold
proc
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
design -reset

# CARRY ADDER, 17 BITS
read_slang --blackboxed-module CCU2C -G WIDTH=17 rtl/engine/ofu_ccu2c.sv rtl/engine/ofu_carry_add.sv --top ofu_carry_add
rename ofu_carry_add gate
read_verilog +/lattice/common_sim.vh +/lattice/ccu2c_sim.vh
hierarchy -top gate
flatten -wb
proc
design -stash gate
read_slang -U SYNTHESIS -G WIDTH=17 rtl/engine/ofu_carry_add.sv --top ofu_carry_add
rename ofu_carry_add gold
proc
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
design -reset

# CARRY ADDER, 18 BITS
read_slang --blackboxed-module CCU2C -G WIDTH=18 rtl/engine/ofu_ccu2c.sv rtl/engine/ofu_carry_add.sv --top ofu_carry_add
rename ofu_carry_add gate
read_verilog +/lattice/common_sim.vh +/lattice/ccu2c_sim.vh
hierarchy -top gate
flatten -wb
proc
design -stash gate
read_slang -U SYNTHESIS -G WIDTH=18 rtl/engine/ofu_carry_add.sv --top ofu_carry_add
rename ofu_carry_add gold
proc
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
design -reset

# CARRY ADDER, 19 BITS
read_slang --blackboxed-module CCU2C -G WIDTH=19 rtl/engine/ofu_ccu2c.sv rtl/engine/ofu_carry_add.sv --top ofu_carry_add
rename ofu_carry_add gate
read_verilog +/lattice/common_sim.vh +/lattice/ccu2c_sim.vh
hierarchy -top gate
flatten -wb
proc
design -stash gate
read_slang -U SYNTHESIS -G WIDTH=19 rtl/engine/ofu_carry_add.sv --top ofu_carry_add
rename ofu_carry_add gold
proc
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
design -reset

# SELECT ADDER, 20 BITS
read_slang --blackboxed-module CCU2C -G WIDTH=20 rtl/engine/ofu_ccu2c.sv rtl/engine/ofu_carry_add.sv --top ofu_select_add
rename ofu_select_add gate
read_verilog +/lattice/common_sim.vh +/lattice/ccu2c_sim.vh
hierarchy -top gate
flatten -wb
proc
design -stash gate
read_slang -U SYNTHESIS -G WIDTH=20 rtl/engine/ofu_carry_add.sv --top ofu_select_add
rename ofu_select_add gold
proc
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
design -reset

# SELECT ADDER, 21 BITS
read_slang --blackboxed-module CCU2C -G WIDTH=21 rtl/engine/ofu_ccu2c.sv rtl/engine/ofu_carry_add.sv --top ofu_select_add
rename ofu_select_add gate
read_verilog +/lattice/common_sim.vh +/lattice/ccu2c_sim.vh
hierarchy -top gate
flatten -wb
proc
design -stash gate
read_slang -U SYNTHESIS -G WIDTH=21 rtl/engine/ofu_carry_add.sv --top ofu_select_add
rename ofu_select_add gold
proc
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
