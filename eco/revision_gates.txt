# Release 2.1's patch on release 2.0's netlist, in spare gates (Perthite-WUE specification, section Revision register).
#
# net NAME INSTANCE/PIN    a start net, named by a pin on it
# cut NAME INSTANCE/PIN    the pin leaves its start net for the patch's net NAME; NAME.start is the net it left
# gate NAME KIND PIN=NET   a spare of KIND; an input left out stays on its group's tie
#
# The select_q registers store the address decode one cycle after the request, and the QN pins of the ring node's
# address register carry the inverted address. upper_zero is the decode's own AND of address bits 7:4 all low.

net address_0_n u_ring.address_q[0]$_DFFE_PP_/QN
net address_1_n u_ring.address_q[1]$_DFFE_PP_/QN
net address_2_n u_ring.address_q[2]$_DFFE_PP_/QN
net address_3_n u_ring.address_q[3]$_DFFE_PP_/QN
net upper_zero _078539_/Y
net write_n u_regs.write_q$_DFF_P_/QN
net access _099328_/B1

cut data_0 u_regs.access_rdata[0]$_DFFE_PP_/D
cut data_9 u_regs.access_rdata[9]$_DFFE_PP_/D
cut mapped_low _099361_/A3

# address == 0x0A
gate revision_bits_31 AOI22x1 Y=bits_31 A1=address_1_n A2=address_1_n B1=address_3_n B2=address_3_n
gate revision_low_n NAND2x1 Y=low_n A=upper_zero B=address_0_n
gate revision_high_n OAI22x1 Y=high_n A1=address_2_n A2=address_2_n B1=bits_31 B2=bits_31
gate revision_select NOR2x1 Y=select A=low_n B=high_n

# a read of REVISION answers without error, and a write with error
gate revision_read_n NAND2x1 Y=read_n A=select B=write_n
gate revision_mapped AO22x1 Y=mapped_low A1=mapped_low.start A2=read_n

# value 0x0201 into read data bits 0 and 9
gate revision_data_0 AO22x1 Y=data_0 A1=data_0.start A2=data_0.start B1=access B2=select
gate revision_data_9 AO22x1 Y=data_9 A1=data_9.start A2=data_9.start B1=access B2=select
