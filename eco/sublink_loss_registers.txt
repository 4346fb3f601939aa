# registers of release 1.1 whose next state differs from 1.0, by their
# names in the synthesized netlist: new ones with the register whose clock,
# scan enable and place they share, and changed ones
u_link_status/link_loss$_DFF_P_ new u_link_status/link_event$_DFF_P_
u_core_registers/irq_pending[7]$_DFF_P_ new u_core_registers/irq_pending[6]$_DFF_P_
u_axi_slave/irq_status[7]$_DFF_P_ new u_axi_slave/irq_status[6]$_DFF_P_
u_axi_slave/irq_enable[7]$_DFFE_PP_ new u_axi_slave/irq_enable[6]$_DFFE_PP_
u_axi_slave/irq$_DFF_P_ changed
u_axi_slave/s_axi_rdata[0]$_DFFE_PP_ changed
u_axi_slave/s_axi_rdata[7]$_DFFE_PP_ changed
