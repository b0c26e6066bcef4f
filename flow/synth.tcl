yosys -import

set top $::env(TOP)
set out $::env(OUT)

read_slang -f rtl/files.f --top $top
synth_ecp5 -top $top {*}$::env(SYNTH_OPTIONS)
check -assert
write_json $out/$top.json
tee -q -o $out/utilisation.txt stat
