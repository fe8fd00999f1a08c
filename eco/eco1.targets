# Registers whose next state the ECO changes: their input cones are taken from the new netlist
u_core.u_ing_port.*
u_core.u_ing_fifo.wr_ptr*
u_core.u_ing_fifo.wr_gray*
u_core.u_ing_fifo.full_mark*
u_core.u_ing_fifo.storage*
u_core.u_csr.irq
u_core.u_csr.spi_rdata[0]
u_core.u_csr.spi_rdata[1]
u_core.u_csr.spi_rdata[6]
