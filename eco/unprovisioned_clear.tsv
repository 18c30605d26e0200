# UNPROVISIONED_WORDS cleared on read, on the 2.0 final netlist, with the
# spares of cluster c32 (158.5 um, 36.3 um), next to the counter and the
# register block's decode
instance	pin	net
# a read of 0x0005 starts: the engine page and offset 0x05 (u_regs._0471_)
# and a read start (u_regs._0174_), taken ahead of the slower decode that
# the read data mux uses
spare_c32_nand1	A	u_regs._0471_
spare_c32_nand1	B	u_regs._0174_
spare_c32_nand1	Y	eco2_unprovisioned_clear_n
# reset or clear, and its complement
spare_c32_nand0	A	net3015
spare_c32_nand0	B	eco2_unprovisioned_clear_n
spare_c32_nand0	Y	eco2_unprovisioned_reset
spare_c32_and0	A	net3015
spare_c32_and0	B	eco2_unprovisioned_clear_n
spare_c32_and0	Y	eco2_unprovisioned_reset_n
# the clock gate opens for a clear too
spare_c32_or0	A	u_counters.u_unprovisioned_gate._01_
spare_c32_or0	B	eco2_unprovisioned_reset
spare_c32_or0	Y	eco2_unprovisioned_enable
u_counters.u_unprovisioned_gate.u_cell	ENA	eco2_unprovisioned_enable
# a word in the clearing cycle sets the low bit, unless the core is in reset
spare_c32_nor0	A	eco2_unprovisioned_clear_n
spare_c32_nor0	B	net5474
spare_c32_nor0	Y	eco2_unprovisioned_clear
spare_c32_aoi0	A1	u_counters._02262_
spare_c32_aoi0	B1	eco2_unprovisioned_clear
spare_c32_aoi0	B2	u_counters.u_unprovisioned_gate._01_
spare_c32_aoi0	Y	eco2_unprovisioned_low_n
spare_c32_inv0	A	eco2_unprovisioned_low_n
spare_c32_inv0	Y	eco2_unprovisioned_low
u_counters.unprovisioned_words[0]$_DFFE_PP_	D	eco2_unprovisioned_low
# the counter's reset pins
u_counters._06580_	C	eco2_unprovisioned_reset
u_counters._06595_	B	eco2_unprovisioned_reset
u_counters._06582_	A2	eco2_unprovisioned_reset_n
u_counters._06583_	B	eco2_unprovisioned_reset_n
u_counters._06585_	A1	eco2_unprovisioned_reset_n
u_counters._06585_	B1	eco2_unprovisioned_reset_n
u_counters._06587_	B	eco2_unprovisioned_reset_n
u_counters._06589_	B	eco2_unprovisioned_reset_n
u_counters._06592_	B	eco2_unprovisioned_reset_n
u_counters._06600_	C	eco2_unprovisioned_reset_n
u_counters._06604_	A1	eco2_unprovisioned_reset_n
u_counters._06604_	B1	eco2_unprovisioned_reset_n
u_counters._06609_	C	eco2_unprovisioned_reset_n
u_counters._06614_	C	eco2_unprovisioned_reset_n
u_counters._06619_	C	eco2_unprovisioned_reset_n
u_counters._06622_	A1	eco2_unprovisioned_reset_n
u_counters._06622_	B1	eco2_unprovisioned_reset_n
u_counters._06627_	D	eco2_unprovisioned_reset_n
u_counters._06631_	A1	eco2_unprovisioned_reset_n
u_counters._06631_	B1	eco2_unprovisioned_reset_n
u_counters._06635_	A3	eco2_unprovisioned_reset_n
