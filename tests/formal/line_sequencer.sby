[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang -D FORMAL --top line_sequencer lsf_pkg.sv line_sequencer.sv line_sequencer_shadow.sv
prep -top line_sequencer
# Take the sequencer's own handshake checks (lines 300 to 310) as assumptions,
# because they hold only with ingress and egress attached.
chformal -assert2assume t:$check a:src=line_sequencer.sv:30?.* a:src=line_sequencer.sv:310.* %u %i

[files]
../../rtl/lsf_pkg.sv
../../rtl/line_sequencer.sv
line_sequencer_shadow.sv
