synth_ecp5 -nowidelut -noflatten -top ofu_engine
tee -o build/engine/stat.txt stat -top ofu_engine
write_json build/engine/ofu_engine.json
