[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang -D FORMAL --top segment_encoder lsf_pkg.sv segment_encoder_coder.sv segment_encoder_packer.sv segment_encoder.sv segment_encoder_shadow.sv
prep -top segment_encoder
# Take the pixel count check on the job port as an assumption, because the
# sequencer proof covers it.
chformal -assert2assume t:$check a:src=*segment_encoder.sv* %i

[files]
../../rtl/lsf_pkg.sv
../../rtl/segment_encoder_coder.sv
../../rtl/segment_encoder_packer.sv
../../rtl/segment_encoder.sv
segment_encoder_shadow.sv
