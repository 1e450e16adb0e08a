[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang -D FORMAL --top axi_writer lsf_pkg.sv axi_writer.sv axi_writer_shadow.sv
prep -top axi_writer

[files]
../../rtl/lsf_pkg.sv
../../rtl/axi_writer.sv
axi_writer_shadow.sv
