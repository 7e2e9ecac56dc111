kind	function	instance	master	pin	net	from
rewire	strict_write	order.u_config._1017_	-	A1	metal_strict_write	order._4405_
rewire	lane0_write	order.u_rob._07415_	-	C	metal_lane0_local_n	_0693_
rewire	id_lane0	u_rob.xfer_word[104]$_DFF_P_	-	D	metal_id_lane0	u_rob._4481_
rewire	id_lane1	u_rob.xfer_word[264]$_DFF_P_	-	D	metal_id_lane1	u_rob._3919_
rewire	read0_bit31	u_rob.xfer_word[127]$_DFF_P_	-	D	metal_read0_bit31	u_rob._4538_
rewire	read1_bit31	u_rob.xfer_word[287]$_DFF_P_	-	D	metal_read1_bit31	u_rob._4124_
rewire	lock_flop	u_rob.g_bank[5].u_bank.request_word[4]$_DFFE_PP_	-	SI	metal_lock_n	u_rob.g_bank[5].u_bank._0069_
spare	lock_flop	spare_25_10	SDFHx1_ASAP7_75t_R	D	metal_lock_next	-
spare	lock_flop	spare_25_10	SDFHx1_ASAP7_75t_R	CLK	clknet_leaf_107__2626_	-
spare	lock_flop	spare_25_10	SDFHx1_ASAP7_75t_R	SE	net7446	-
spare	lock_flop	spare_25_10	SDFHx1_ASAP7_75t_R	SI	u_rob.g_bank[5].u_bank._0069_	-
spare	lock_flop	spare_25_10	SDFHx1_ASAP7_75t_R	QN	metal_lock_n	-
spare	lock_value	spare_26_1	INVx2_ASAP7_75t_R	A	metal_lock_n	-
spare	lock_value	spare_26_1	INVx2_ASAP7_75t_R	Y	metal_lock	-
spare	lock_bytes_1	spare_25_6	NOR2x1_ASAP7_75t_R	A	_0902_	-
spare	lock_bytes_1	spare_25_6	NOR2x1_ASAP7_75t_R	B	_0860_	-
spare	lock_bytes_1	spare_25_6	NOR2x1_ASAP7_75t_R	Y	metal_lock_bytes_1	-
spare	lock_bytes_0	spare_24_6	NOR2x1_ASAP7_75t_R	A	_0649_	-
spare	lock_bytes_0	spare_24_6	NOR2x1_ASAP7_75t_R	B	_0691_	-
spare	lock_bytes_0	spare_24_6	NOR2x1_ASAP7_75t_R	Y	metal_lock_bytes_0	-
spare	lock_lane	spare_26_9	AO22x1_ASAP7_75t_R	A1	metal_lock_bytes_0	-
spare	lock_lane	spare_26_9	AO22x1_ASAP7_75t_R	A2	eco_net20764	-
spare	lock_lane	spare_26_9	AO22x1_ASAP7_75t_R	B1	metal_lock_bytes_1	-
spare	lock_lane	spare_26_9	AO22x1_ASAP7_75t_R	B2	order.u_rob._04220_	-
spare	lock_lane	spare_26_9	AO22x1_ASAP7_75t_R	Y	metal_lock_data	-
spare	lock_set	spare_26_4	NAND2x1_ASAP7_75t_R	A	order.u_config._0511_	-
spare	lock_set	spare_26_4	NAND2x1_ASAP7_75t_R	B	metal_lock_data	-
spare	lock_set	spare_26_4	NAND2x1_ASAP7_75t_R	Y	metal_lock_set_n	-
spare	lock_next	spare_25_7	AOI21x1_ASAP7_75t_R	A1	metal_lock_n	-
spare	lock_next	spare_25_7	AOI21x1_ASAP7_75t_R	A2	metal_lock_set_n	-
spare	lock_next	spare_25_7	AOI21x1_ASAP7_75t_R	B	net8830	-
spare	lock_next	spare_25_7	AOI21x1_ASAP7_75t_R	Y	metal_lock_next	-
spare	strict_write	spare_25_9	AO22x1_ASAP7_75t_R	A1	order._4405_	-
spare	strict_write	spare_25_9	AO22x1_ASAP7_75t_R	A2	metal_lock_n	-
spare	strict_write	spare_25_9	AO22x1_ASAP7_75t_R	Y	metal_strict_write	-
spare	lane0_write	spare_27_9	AO22x1_ASAP7_75t_R	A1	_0693_	-
spare	lane0_write	spare_27_9	AO22x1_ASAP7_75t_R	A2	_0693_	-
spare	lane0_write	spare_27_9	AO22x1_ASAP7_75t_R	B1	metal_lock	-
spare	lane0_write	spare_27_9	AO22x1_ASAP7_75t_R	B2	metal_lock	-
spare	lane0_write	spare_27_9	AO22x1_ASAP7_75t_R	Y	metal_lane0_local_n	-
spare	id_lane0	spare_41_9	AO22x1_ASAP7_75t_R	A1	u_rob._4481_	-
spare	id_lane0	spare_41_9	AO22x1_ASAP7_75t_R	A2	u_rob._4481_	-
spare	id_lane0	spare_41_9	AO22x1_ASAP7_75t_R	B1	u_rob._2497_	-
spare	id_lane0	spare_41_9	AO22x1_ASAP7_75t_R	B2	u_rob._2497_	-
spare	id_lane0	spare_41_9	AO22x1_ASAP7_75t_R	Y	metal_id_lane0	-
spare	id_select1	spare_41_1	INVx2_ASAP7_75t_R	A	u_rob._2448_	-
spare	id_select1	spare_41_1	INVx2_ASAP7_75t_R	Y	metal_id_select1	-
spare	id_lane1	spare_40_9	AO22x1_ASAP7_75t_R	A1	u_rob._3919_	-
spare	id_lane1	spare_40_9	AO22x1_ASAP7_75t_R	A2	u_rob._3919_	-
spare	id_lane1	spare_40_9	AO22x1_ASAP7_75t_R	B1	metal_id_select1	-
spare	id_lane1	spare_40_9	AO22x1_ASAP7_75t_R	B2	metal_id_select1	-
spare	id_lane1	spare_40_9	AO22x1_ASAP7_75t_R	Y	metal_id_lane1	-
spare	read0_lock_n	spare_25_4	NAND2x1_ASAP7_75t_R	A	order.u_rob._04161_	-
spare	read0_lock_n	spare_25_4	NAND2x1_ASAP7_75t_R	B	metal_lock	-
spare	read0_lock_n	spare_25_4	NAND2x1_ASAP7_75t_R	Y	metal_read0_lock_n	-
spare	read0_lock	spare_44_6	NOR2x1_ASAP7_75t_R	A	metal_read0_lock_n	-
spare	read0_lock	spare_44_6	NOR2x1_ASAP7_75t_R	B	u_rob._3889_	-
spare	read0_lock	spare_44_6	NOR2x1_ASAP7_75t_R	Y	metal_read0_lock	-
spare	read0_bit31	spare_38_9	AO22x1_ASAP7_75t_R	A1	u_rob._4538_	-
spare	read0_bit31	spare_38_9	AO22x1_ASAP7_75t_R	A2	u_rob._4538_	-
spare	read0_bit31	spare_38_9	AO22x1_ASAP7_75t_R	B1	metal_read0_lock	-
spare	read0_bit31	spare_38_9	AO22x1_ASAP7_75t_R	B2	metal_read0_lock	-
spare	read0_bit31	spare_38_9	AO22x1_ASAP7_75t_R	Y	metal_read0_bit31	-
spare	read1_write_n	spare_26_5	NAND2x1_ASAP7_75t_R	A	metal_lock_bytes_0	-
spare	read1_write_n	spare_26_5	NAND2x1_ASAP7_75t_R	B	eco_net20764	-
spare	read1_write_n	spare_26_5	NAND2x1_ASAP7_75t_R	Y	metal_read1_write_n	-
spare	read1_seen	spare_25_5	NAND2x1_ASAP7_75t_R	A	metal_read1_write_n	-
spare	read1_seen	spare_25_5	NAND2x1_ASAP7_75t_R	B	metal_lock_n	-
spare	read1_seen	spare_25_5	NAND2x1_ASAP7_75t_R	Y	metal_read1_seen	-
spare	read1_lock_n	spare_44_4	NAND2x1_ASAP7_75t_R	A	order.u_rob._02640_	-
spare	read1_lock_n	spare_44_4	NAND2x1_ASAP7_75t_R	B	metal_read1_seen	-
spare	read1_lock_n	spare_44_4	NAND2x1_ASAP7_75t_R	Y	metal_read1_lock_n	-
spare	read1_lock	spare_41_6	NOR2x1_ASAP7_75t_R	A	metal_read1_lock_n	-
spare	read1_lock	spare_41_6	NOR2x1_ASAP7_75t_R	B	u_rob._2441_	-
spare	read1_lock	spare_41_6	NOR2x1_ASAP7_75t_R	Y	metal_read1_lock	-
spare	read1_bit31	spare_44_9	AO22x1_ASAP7_75t_R	A1	u_rob._4124_	-
spare	read1_bit31	spare_44_9	AO22x1_ASAP7_75t_R	A2	u_rob._4124_	-
spare	read1_bit31	spare_44_9	AO22x1_ASAP7_75t_R	B1	metal_read1_lock	-
spare	read1_bit31	spare_44_9	AO22x1_ASAP7_75t_R	B2	metal_read1_lock	-
spare	read1_bit31	spare_44_9	AO22x1_ASAP7_75t_R	Y	metal_read1_bit31	-
