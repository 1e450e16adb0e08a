[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
read_slang -D FORMAL --top axi_reader lsf_pkg.sv axi_reader.sv axi_reader_shadow.sv
prep -top axi_reader

[files]
../../rtl/lsf_pkg.sv
../../rtl/axi_reader.sv
axi_reader_shadow.sv
