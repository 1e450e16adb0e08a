[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang -D FORMAL --top segment_encoder_coder lsf_pkg.sv segment_encoder_coder.sv segment_encoder_coder_shadow.sv
prep -top segment_encoder_coder

[files]
../../rtl/lsf_pkg.sv
../../rtl/segment_encoder_coder.sv
segment_encoder_coder_shadow.sv
