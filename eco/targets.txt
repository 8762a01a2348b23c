# STATUS.BUSY and ID
u_csr.axil_rdata[0]
u_csr.axil_rdata[1]
u_csr.axil_rdata[3]

# completion FIFO read side
u_cpl_fifo.read_ptr[*]
u_cpl_fifo.read_gray[*]
u_cpl_fifo.out_valid
u_cpl_fifo.tile_cpl_counter[*]
