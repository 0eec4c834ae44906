# Register inputs that the VERSION register changes
# read_value feeds only hrdata, and VERSION sets bits 0 and 16
u_regs.hrdata[0]$_SDFFE_PP0P_ D
u_regs.hrdata[16]$_SDFFE_PP0P_ D
