hierarchy -check -top ofu_engine
proc
techmap -map flow/compare/compare_map.v
synth_ecp5 -nowidelut -noflatten -top ofu_engine
techmap -max_iter 1 -map flow/carry/carry_heads.v
opt_clean
tee -o build/engine/stat.txt stat -top ofu_engine
write_json build/engine/ofu_engine.json
