[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
read_slang -D FORMAL --top ingress_port lsf_pkg.sv ingress_port.sv ingress_port_shadow.sv
prep -top ingress_port

[files]
../../rtl/lsf_pkg.sv
../../rtl/ingress_port.sv
ingress_port_shadow.sv
