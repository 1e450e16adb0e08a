[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang -D FORMAL --top spill_index lsf_pkg.sv fakeram_256x128.sv sram_256x128.sv spill_index.sv spill_index_shadow.sv
prep -top spill_index

[files]
../../rtl/lsf_pkg.sv
../../rtl/models/fakeram_256x128.sv
../../rtl/sram_256x128.sv
../../rtl/spill_index.sv
spill_index_shadow.sv
