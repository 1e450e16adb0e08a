[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang -D FORMAL --top segment_decoder lsf_pkg.sv segment_decoder.sv segment_decoder_shadow.sv
prep -top segment_decoder

[files]
../../rtl/lsf_pkg.sv
../../rtl/segment_decoder.sv
segment_decoder_shadow.sv
