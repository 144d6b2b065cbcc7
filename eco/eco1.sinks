# Register pins whose logic ECO 1 changes: the read data bits 23:20
s_axi_rdata[20]$_SDFFE_PN0P_ D
s_axi_rdata[21]$_SDFFE_PN0P_ D
s_axi_rdata[22]$_SDFFE_PN0P_ D
s_axi_rdata[23]$_SDFFE_PN0P_ D
