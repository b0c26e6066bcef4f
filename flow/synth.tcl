yosys -import

set top $::env(TOP)
set out $::env(OUT)
set options $::env(SYNTH_OPTIONS)

read_slang -f rtl/files.f --top $top

synth_ecp5 -top $top {*}$options -run :map_luts

# LUT MAPPING
# The default ABC9 script ends with &mfs, which fails an assertion in the
# yosys-abc of Yosys 0.69 on this design after the mapped netlist is written.
# The script below is the default one without that step.
set lut_limit {}
if {[lsearch -exact $options -nowidelut] >= 0} {
  set lut_limit {-maxlut 4}
}
check -latchonly -assert
techmap -map +/lattice/latches_map.v
abc9 -W 300 {*}$lut_limit -script "+&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,-W,300,-v"
clean

synth_ecp5 -top $top {*}$options -run map_cells:

check -assert
write_json $out/$top.json
tee -q -o $out/utilisation.txt stat
