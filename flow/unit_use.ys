# Synthesis with the hierarchy kept, for the resource use per unit

read_slang -f build/unituse/sources.f --top mastiff_top -D SYNTHESIS --keep-hierarchy \
  --blackboxed-module EHXPLLL --blackboxed-module OSCG \
  --blackboxed-module IDDRX1F --blackboxed-module ODDRX1F \
  --blackboxed-module BB --blackboxed-module IB --blackboxed-module OB \
  --blackboxed-module OFS1P3DX --blackboxed-module OFS1P3BX --blackboxed-module IFS1P3DX

synth_ecp5 -nowidelut -noflatten -top mastiff_top
tee -o build/unituse/hierarchy.txt stat -top mastiff_top
write_json build/unituse/hierarchy.json
