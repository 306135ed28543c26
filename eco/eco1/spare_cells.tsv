cell	kind	registers	unit
spare_091181	AO22x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[0],u_burst_router.descriptors_dropped[1],u_burst_router.descriptors_dropped[2],u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5],u_burst_router.event_resync,u_burst_router.read_count[0],u_burst_router.read_count[1],u_burst_router.read_count[2],u_burst_router.read_count[3],u_burst_router.read_count[4],u_burst_router.read_filled,u_burst_router.read_head[0],u_burst_router.read_head[1],u_burst_router.read_head[2],u_burst_router.read_head[3],u_burst_router.read_tail[0],u_burst_router.read_tail[1],u_burst_router.read_tail[2],u_burst_router.read_tail[3],u_burst_router.resync,u_burst_router.write_count[0],u_burst_router.write_count[1],u_burst_router.write_count[2],u_burst_router.write_count[3],u_burst_router.write_count[4],u_burst_router.write_filled,u_burst_router.write_head[0],u_burst_router.write_head[1],u_burst_router.write_head[2],u_burst_router.write_head[3],u_burst_router.write_tail[0],u_burst_router.write_tail[1],u_burst_router.write_tail[2],u_burst_router.write_tail[3]	u_burst_router
spare_091192	NAND2x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_101130	AO21x1_ASAP7_75t_R	u_burst_router.read_head[1]	u_burst_router
spare_101131	NAND2x1_ASAP7_75t_R	u_burst_router.read_head[3]	u_burst_router
spare_107119	NOR2x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_112040	NAND2x1_ASAP7_75t_R	u_descriptor_fifo.entry[0][10],u_descriptor_fifo.entry[0][11],u_descriptor_fifo.entry[1][10],u_descriptor_fifo.entry[1][11],u_descriptor_fifo.entry[2][10],u_descriptor_fifo.entry[2][11],u_descriptor_fifo.entry[3][10],u_descriptor_fifo.entry[3][11],u_descriptor_fifo.entry[4][10],u_descriptor_fifo.entry[4][11],u_descriptor_fifo.entry[5][10],u_descriptor_fifo.entry[5][11],u_descriptor_fifo.entry[6][10],u_descriptor_fifo.entry[6][11],u_descriptor_fifo.entry[7][10],u_descriptor_fifo.entry[7][11]	u_descriptor_fifo
spare_121627	AO21x1_ASAP7_75t_R	u_descriptor_fifo.entry[0][10],u_descriptor_fifo.entry[0][11],u_descriptor_fifo.entry[1][10],u_descriptor_fifo.entry[1][11],u_descriptor_fifo.entry[2][10],u_descriptor_fifo.entry[2][11],u_descriptor_fifo.entry[3][10],u_descriptor_fifo.entry[3][11],u_descriptor_fifo.entry[4][10],u_descriptor_fifo.entry[4][11],u_descriptor_fifo.entry[5][10],u_descriptor_fifo.entry[5][11],u_descriptor_fifo.entry[6][10],u_descriptor_fifo.entry[6][11],u_descriptor_fifo.entry[7][10],u_descriptor_fifo.entry[7][11]	u_descriptor_fifo
spare_131090	AOI21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[0],u_burst_router.descriptors_dropped[1],u_burst_router.descriptors_dropped[2],u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5],u_burst_router.event_resync,u_burst_router.read_count[0],u_burst_router.read_count[1],u_burst_router.read_count[2],u_burst_router.read_count[3],u_burst_router.read_count[4],u_burst_router.read_filled,u_burst_router.read_head[0],u_burst_router.read_head[1],u_burst_router.read_head[2],u_burst_router.read_head[3],u_burst_router.read_tail[0],u_burst_router.read_tail[1],u_burst_router.read_tail[2],u_burst_router.read_tail[3],u_burst_router.resync,u_burst_router.write_count[0],u_burst_router.write_count[1],u_burst_router.write_count[2],u_burst_router.write_count[3],u_burst_router.write_count[4],u_burst_router.write_filled,u_burst_router.write_head[0],u_burst_router.write_head[1],u_burst_router.write_head[2],u_burst_router.write_head[3],u_burst_router.write_tail[0],u_burst_router.write_tail[1],u_burst_router.write_tail[2],u_burst_router.write_tail[3]	u_burst_router
spare_131093	AO21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[0],u_burst_router.descriptors_dropped[1],u_burst_router.descriptors_dropped[2],u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5],u_burst_router.event_resync,u_burst_router.read_count[0],u_burst_router.read_count[1],u_burst_router.read_count[2],u_burst_router.read_count[3],u_burst_router.read_count[4],u_burst_router.read_filled,u_burst_router.read_head[0],u_burst_router.read_head[1],u_burst_router.read_head[2],u_burst_router.read_head[3],u_burst_router.read_tail[0],u_burst_router.read_tail[1],u_burst_router.read_tail[2],u_burst_router.read_tail[3],u_burst_router.resync,u_burst_router.write_count[0],u_burst_router.write_count[1],u_burst_router.write_count[2],u_burst_router.write_count[3],u_burst_router.write_count[4],u_burst_router.write_filled,u_burst_router.write_head[0],u_burst_router.write_head[1],u_burst_router.write_head[2],u_burst_router.write_head[3],u_burst_router.write_tail[0],u_burst_router.write_tail[1],u_burst_router.write_tail[2],u_burst_router.write_tail[3]	u_burst_router
spare_131094	AO21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[0],u_burst_router.descriptors_dropped[1],u_burst_router.descriptors_dropped[2],u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5],u_burst_router.event_resync,u_burst_router.read_count[0],u_burst_router.read_count[1],u_burst_router.read_count[2],u_burst_router.read_count[3],u_burst_router.read_count[4],u_burst_router.read_filled,u_burst_router.read_head[0],u_burst_router.read_head[1],u_burst_router.read_head[2],u_burst_router.read_head[3],u_burst_router.read_tail[0],u_burst_router.read_tail[1],u_burst_router.read_tail[2],u_burst_router.read_tail[3],u_burst_router.resync,u_burst_router.write_count[0],u_burst_router.write_count[1],u_burst_router.write_count[2],u_burst_router.write_count[3],u_burst_router.write_count[4],u_burst_router.write_filled,u_burst_router.write_head[0],u_burst_router.write_head[1],u_burst_router.write_head[2],u_burst_router.write_head[3],u_burst_router.write_tail[0],u_burst_router.write_tail[1],u_burst_router.write_tail[2],u_burst_router.write_tail[3]	u_burst_router
spare_131095	INVx2_ASAP7_75t_R	u_burst_router.descriptors_dropped[0],u_burst_router.descriptors_dropped[2],u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5],u_burst_router.event_resync,u_burst_router.resync	u_burst_router
spare_131096	INVx1_ASAP7_75t_R	u_burst_router.event_resync,u_burst_router.resync	u_burst_router
spare_131098	AO21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[0]	u_burst_router
spare_131101	NOR2x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[1],u_burst_router.descriptors_dropped[2],u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_131102	NAND2x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[1],u_burst_router.descriptors_dropped[2],u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_131103	OAI21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[2]	u_burst_router
spare_131104	INVx1_ASAP7_75t_R	u_burst_router.descriptors_dropped[2]	u_burst_router
spare_131107	AOI21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[1],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5],u_burst_router.read_count[0],u_burst_router.read_count[1],u_burst_router.read_count[2],u_burst_router.read_count[3],u_burst_router.read_count[4],u_burst_router.read_filled,u_burst_router.read_head[0],u_burst_router.read_head[1],u_burst_router.read_head[2],u_burst_router.read_head[3],u_burst_router.read_tail[0],u_burst_router.read_tail[1],u_burst_router.read_tail[2],u_burst_router.read_tail[3],u_burst_router.resync,u_burst_router.write_count[0],u_burst_router.write_count[1],u_burst_router.write_count[2],u_burst_router.write_count[3],u_burst_router.write_count[4],u_burst_router.write_filled,u_burst_router.write_head[0],u_burst_router.write_head[1],u_burst_router.write_head[2],u_burst_router.write_head[3],u_burst_router.write_tail[0],u_burst_router.write_tail[1],u_burst_router.write_tail[2],u_burst_router.write_tail[3]	u_burst_router
spare_131108	INVx1_ASAP7_75t_R	u_burst_router.descriptors_dropped[1],u_burst_router.descriptors_dropped[5],u_burst_router.resync,u_burst_router.write_head[0],u_burst_router.write_head[1],u_burst_router.write_head[2],u_burst_router.write_head[3]	u_burst_router
spare_131109	NAND2x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[0],u_burst_router.descriptors_dropped[1]	u_burst_router
spare_131110	AO21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[0]	u_burst_router
spare_131111	INVx1_ASAP7_75t_R	u_burst_router.descriptors_dropped[0]	u_burst_router
spare_131113	AO21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[2],u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_131114	AO21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[2],u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_131115	AO21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_131116	AO21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_131117	NOR2x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_131118	INVx2_ASAP7_75t_R	u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_131119	AO21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[3]	u_burst_router
spare_131120	NAND2x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[2]	u_burst_router
spare_131121	AOI21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[2]	u_burst_router
spare_131122	NOR2x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[3]	u_burst_router
spare_131123	AO21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_131124	NAND2x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[5]	u_burst_router
spare_132782	AO21x1_ASAP7_75t_R	u_descriptor_fifo.entry[0][10],u_descriptor_fifo.entry[0][11],u_descriptor_fifo.entry[1][10],u_descriptor_fifo.entry[1][11],u_descriptor_fifo.entry[2][10],u_descriptor_fifo.entry[2][11],u_descriptor_fifo.entry[3][10],u_descriptor_fifo.entry[3][11],u_descriptor_fifo.entry[4][10],u_descriptor_fifo.entry[4][11],u_descriptor_fifo.entry[5][10],u_descriptor_fifo.entry[5][11],u_descriptor_fifo.entry[6][10],u_descriptor_fifo.entry[6][11],u_descriptor_fifo.entry[7][10],u_descriptor_fifo.entry[7][11]	u_descriptor_fifo
spare_132806	OAI21x1_ASAP7_75t_R	u_descriptor_fifo.entry[0][10],u_descriptor_fifo.entry[1][10],u_descriptor_fifo.entry[2][10],u_descriptor_fifo.entry[3][10],u_descriptor_fifo.entry[4][10],u_descriptor_fifo.entry[5][10],u_descriptor_fifo.entry[6][10],u_descriptor_fifo.entry[7][10]	u_descriptor_fifo
spare_132807	AO22x1_ASAP7_75t_R	u_descriptor_fifo.entry[0][10]	u_descriptor_fifo
spare_132808	OAI21x1_ASAP7_75t_R	u_descriptor_fifo.entry[0][11],u_descriptor_fifo.entry[1][11],u_descriptor_fifo.entry[2][11],u_descriptor_fifo.entry[3][11],u_descriptor_fifo.entry[4][11],u_descriptor_fifo.entry[5][11],u_descriptor_fifo.entry[6][11],u_descriptor_fifo.entry[7][11]	u_descriptor_fifo
spare_132809	AO22x1_ASAP7_75t_R	u_descriptor_fifo.entry[0][11]	u_descriptor_fifo
spare_132812	AO22x1_ASAP7_75t_R	u_descriptor_fifo.entry[1][10]	u_descriptor_fifo
spare_132813	AO22x1_ASAP7_75t_R	u_descriptor_fifo.entry[1][11]	u_descriptor_fifo
spare_132816	AO22x1_ASAP7_75t_R	u_descriptor_fifo.entry[2][10]	u_descriptor_fifo
spare_132817	AO22x1_ASAP7_75t_R	u_descriptor_fifo.entry[2][11]	u_descriptor_fifo
spare_132820	AO22x1_ASAP7_75t_R	u_descriptor_fifo.entry[3][10]	u_descriptor_fifo
spare_132821	AO22x1_ASAP7_75t_R	u_descriptor_fifo.entry[3][11]	u_descriptor_fifo
spare_132825	AO22x1_ASAP7_75t_R	u_descriptor_fifo.entry[4][10]	u_descriptor_fifo
spare_132826	AO22x1_ASAP7_75t_R	u_descriptor_fifo.entry[4][11]	u_descriptor_fifo
spare_132829	AO22x1_ASAP7_75t_R	u_descriptor_fifo.entry[5][10]	u_descriptor_fifo
spare_132830	AO22x1_ASAP7_75t_R	u_descriptor_fifo.entry[5][11]	u_descriptor_fifo
spare_132833	AO22x1_ASAP7_75t_R	u_descriptor_fifo.entry[6][10]	u_descriptor_fifo
spare_132834	AO22x1_ASAP7_75t_R	u_descriptor_fifo.entry[6][11]	u_descriptor_fifo
spare_132837	AO22x1_ASAP7_75t_R	u_descriptor_fifo.entry[7][10]	u_descriptor_fifo
spare_132838	AO22x1_ASAP7_75t_R	u_descriptor_fifo.entry[7][11]	u_descriptor_fifo
spare_135364	AO21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[1]	u_burst_router
spare_135494	AO21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_135496	AO21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[4]	u_burst_router
spare_135669	NAND2x1_ASAP7_75t_R	u_burst_router.read_count[0],u_burst_router.read_count[1],u_burst_router.read_count[2],u_burst_router.read_count[3],u_burst_router.read_count[4],u_burst_router.read_filled,u_burst_router.read_head[0],u_burst_router.read_head[1],u_burst_router.read_head[2],u_burst_router.read_head[3],u_burst_router.read_tail[0],u_burst_router.read_tail[1],u_burst_router.read_tail[2],u_burst_router.read_tail[3],u_burst_router.resync,u_burst_router.write_count[0],u_burst_router.write_count[1],u_burst_router.write_count[2],u_burst_router.write_count[3],u_burst_router.write_count[4],u_burst_router.write_filled,u_burst_router.write_head[0],u_burst_router.write_head[1],u_burst_router.write_head[2],u_burst_router.write_head[3],u_burst_router.write_tail[0],u_burst_router.write_tail[1],u_burst_router.write_tail[2],u_burst_router.write_tail[3]	u_burst_router
spare_135670	BUFx2_ASAP7_75t_R	u_burst_router.read_head[0],u_burst_router.read_head[1],u_burst_router.read_head[2],u_burst_router.read_tail[0],u_burst_router.read_tail[1],u_burst_router.read_tail[2],u_burst_router.read_tail[3],u_burst_router.write_tail[0]	u_burst_router
spare_135671	BUFx2_ASAP7_75t_R	u_burst_router.read_count[0],u_burst_router.read_count[1],u_burst_router.read_count[2],u_burst_router.read_count[3],u_burst_router.read_count[4],u_burst_router.read_filled,u_burst_router.write_count[4],u_burst_router.write_tail[1],u_burst_router.write_tail[2],u_burst_router.write_tail[3]	u_burst_router
spare_135672	BUFx2_ASAP7_75t_R	u_burst_router.write_count[1],u_burst_router.write_count[2],u_burst_router.write_count[3],u_burst_router.write_filled,u_burst_router.write_head[0],u_burst_router.write_head[1],u_burst_router.write_head[2],u_burst_router.write_head[3]	u_burst_router
spare_135673	INVx2_ASAP7_75t_R	u_burst_router.read_filled,u_burst_router.read_head[3],u_burst_router.read_tail[0],u_burst_router.read_tail[1],u_burst_router.read_tail[2],u_burst_router.read_tail[3],u_burst_router.resync,u_burst_router.write_count[0],u_burst_router.write_head[1],u_burst_router.write_tail[0],u_burst_router.write_tail[1],u_burst_router.write_tail[2],u_burst_router.write_tail[3]	u_burst_router
spare_136607	NOR2x1_ASAP7_75t_R	u_burst_router.write_head[0],u_burst_router.write_head[1],u_burst_router.write_head[2],u_burst_router.write_head[3]	u_burst_router
spare_136608	INVx1_ASAP7_75t_R	u_burst_router.write_head[0],u_burst_router.write_head[1],u_burst_router.write_head[2],u_burst_router.write_head[3]	u_burst_router
spare_136797	AO21x1_ASAP7_75t_R	u_burst_router.resync	u_burst_router
spare_136804	NAND2x1_ASAP7_75t_R	u_burst_router.event_resync	u_burst_router
spare_136805	NOR2x1_ASAP7_75t_R	u_burst_router.event_resync	u_burst_router
spare_136953	NOR2x1_ASAP7_75t_R	u_burst_router.read_head[2]	u_burst_router
spare_136956	NOR2x1_ASAP7_75t_R	u_burst_router.write_tail[3]	u_burst_router
spare_137620	NOR2x1_ASAP7_75t_R	u_burst_router.write_tail[2]	u_burst_router
spare_137621	NAND2x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[1]	u_burst_router
spare_137622	AO21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[1]	u_burst_router
spare_137623	AOI21x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[1]	u_burst_router
spare_137624	NOR2x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_137625	NOR2x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[4]	u_burst_router
spare_137626	XOR2x2_ASAP7_75t_R	u_burst_router.descriptors_dropped[5]	u_burst_router
spare_137627	NOR2x1_ASAP7_75t_R	u_burst_router.descriptors_dropped[5]	u_burst_router
spare_137727	NOR2x1_ASAP7_75t_R	u_burst_router.read_count[0]	u_burst_router
spare_137736	AOI21x1_ASAP7_75t_R	u_burst_router.read_count[2]	u_burst_router
spare_137742	NOR2x1_ASAP7_75t_R	u_burst_router.read_count[3]	u_burst_router
spare_137745	NOR2x1_ASAP7_75t_R	u_burst_router.read_count[4]	u_burst_router
spare_137755	NAND2x1_ASAP7_75t_R	u_burst_router.write_count[0]	u_burst_router
spare_137756	INVx1_ASAP7_75t_R	u_burst_router.write_count[0]	u_burst_router
spare_137761	NOR2x1_ASAP7_75t_R	u_burst_router.write_count[1]	u_burst_router
spare_137770	NOR2x1_ASAP7_75t_R	u_burst_router.write_count[3]	u_burst_router
spare_137773	NOR2x1_ASAP7_75t_R	u_burst_router.write_count[4]	u_burst_router
spare_138483	NOR2x1_ASAP7_75t_R	u_burst_router.write_head[0],u_burst_router.write_head[1]	u_burst_router
spare_138484	AO22x1_ASAP7_75t_R	u_burst_router.write_head[0]	u_burst_router
spare_138485	AO22x1_ASAP7_75t_R	u_burst_router.write_head[1]	u_burst_router
spare_138486	AO22x1_ASAP7_75t_R	u_burst_router.write_head[1]	u_burst_router
spare_138487	NOR2x1_ASAP7_75t_R	u_burst_router.write_head[2]	u_burst_router
spare_138488	AO22x1_ASAP7_75t_R	u_burst_router.write_head[2]	u_burst_router
spare_138489	NOR2x1_ASAP7_75t_R	u_burst_router.write_head[3]	u_burst_router
spare_138490	AO22x1_ASAP7_75t_R	u_burst_router.write_head[3]	u_burst_router
spare_138644	NAND2x1_ASAP7_75t_R	u_burst_router.read_head[3]	u_burst_router
spare_138680	AO21x1_ASAP7_75t_R	u_burst_router.read_head[0],u_burst_router.read_head[1],u_burst_router.read_head[2],u_burst_router.read_head[3]	u_burst_router
spare_138681	INVx2_ASAP7_75t_R	u_burst_router.read_head[0],u_burst_router.read_head[1],u_burst_router.read_head[2],u_burst_router.read_head[3]	u_burst_router
spare_138682	NOR2x1_ASAP7_75t_R	u_burst_router.read_head[0]	u_burst_router
spare_138683	AO22x1_ASAP7_75t_R	u_burst_router.read_head[0]	u_burst_router
spare_138684	NOR2x1_ASAP7_75t_R	u_burst_router.read_head[1]	u_burst_router
spare_138685	AO22x1_ASAP7_75t_R	u_burst_router.read_head[1]	u_burst_router
spare_138773	AO21x1_ASAP7_75t_R	u_burst_router.write_tail[1]	u_burst_router
spare_138774	NOR2x1_ASAP7_75t_R	u_burst_router.read_tail[0]	u_burst_router
spare_138775	AO21x1_ASAP7_75t_R	u_burst_router.read_tail[1]	u_burst_router
spare_138776	NOR2x1_ASAP7_75t_R	u_burst_router.read_tail[2]	u_burst_router
spare_138777	NOR2x1_ASAP7_75t_R	u_burst_router.read_tail[3]	u_burst_router
spare_138790	AO21x1_ASAP7_75t_R	u_burst_router.resync	u_burst_router
spare_138920	AOI21x1_ASAP7_75t_R	u_burst_router.read_filled	u_burst_router
spare_140090	AO22x1_ASAP7_75t_R	u_burst_router.read_head[2]	u_burst_router
spare_140091	AOI21x1_ASAP7_75t_R	u_burst_router.read_head[3]	u_burst_router
spare_140092	AO22x1_ASAP7_75t_R	u_burst_router.read_head[3]	u_burst_router
spare_140105	AO21x1_ASAP7_75t_R	u_burst_router.write_filled	u_burst_router
spare_140115	NAND2x1_ASAP7_75t_R	u_burst_router.write_tail[0],u_burst_router.write_tail[1],u_burst_router.write_tail[2],u_burst_router.write_tail[3]	u_burst_router
spare_140116	INVx1_ASAP7_75t_R	u_burst_router.write_tail[1],u_burst_router.write_tail[2],u_burst_router.write_tail[3]	u_burst_router
spare_140117	AO21x1_ASAP7_75t_R	u_burst_router.write_tail[0]	u_burst_router
spare_140118	AOI21x1_ASAP7_75t_R	u_burst_router.write_tail[0]	u_burst_router
spare_140119	OAI22x1_ASAP7_75t_R	u_burst_router.write_tail[1]	u_burst_router
spare_140120	AO22x1_ASAP7_75t_R	u_burst_router.write_tail[2]	u_burst_router
spare_140121	AO22x1_ASAP7_75t_R	u_burst_router.write_tail[3]	u_burst_router
spare_140122	NAND2x1_ASAP7_75t_R	u_burst_router.read_tail[0],u_burst_router.read_tail[1],u_burst_router.read_tail[2],u_burst_router.read_tail[3]	u_burst_router
spare_140123	INVx1_ASAP7_75t_R	u_burst_router.read_tail[0],u_burst_router.read_tail[1],u_burst_router.read_tail[2],u_burst_router.read_tail[3]	u_burst_router
spare_140124	AO22x1_ASAP7_75t_R	u_burst_router.read_tail[0]	u_burst_router
spare_140125	OAI22x1_ASAP7_75t_R	u_burst_router.read_tail[1]	u_burst_router
spare_140126	AO22x1_ASAP7_75t_R	u_burst_router.read_tail[2]	u_burst_router
spare_140127	AO22x1_ASAP7_75t_R	u_burst_router.read_tail[3]	u_burst_router
spare_140131	NAND2x1_ASAP7_75t_R	u_burst_router.read_filled	u_burst_router
spare_140134	OAI21x1_ASAP7_75t_R	u_burst_router.write_filled	u_burst_router
spare_140325	NOR2x1_ASAP7_75t_R	u_burst_router.read_count[1]	u_burst_router
spare_140326	NOR2x1_ASAP7_75t_R	u_burst_router.write_count[2]	u_burst_router
spare_140888	AO21x1_ASAP7_75t_R	u_burst_router.read_filled	u_burst_router
spare_inverter_0	INVx1_ASAP7_75t_R	u_burst_router.descriptors_dropped[0],u_burst_router.descriptors_dropped[1],u_burst_router.descriptors_dropped[2],u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5],u_burst_router.event_resync,u_burst_router.read_count[0],u_burst_router.read_count[1],u_burst_router.read_count[2],u_burst_router.read_count[3],u_burst_router.read_count[4],u_burst_router.read_filled,u_burst_router.read_head[0],u_burst_router.read_head[1],u_burst_router.read_head[2],u_burst_router.read_head[3],u_burst_router.read_tail[0],u_burst_router.read_tail[1],u_burst_router.read_tail[2],u_burst_router.read_tail[3],u_burst_router.resync,u_burst_router.write_count[0],u_burst_router.write_count[1],u_burst_router.write_count[2],u_burst_router.write_count[3],u_burst_router.write_count[4],u_burst_router.write_filled,u_burst_router.write_head[0],u_burst_router.write_head[1],u_burst_router.write_head[2],u_burst_router.write_head[3],u_burst_router.write_tail[0],u_burst_router.write_tail[1],u_burst_router.write_tail[2],u_burst_router.write_tail[3]	u_burst_router
spare_inverter_1	INVx1_ASAP7_75t_R	u_burst_router.descriptors_dropped[0],u_burst_router.descriptors_dropped[1],u_burst_router.descriptors_dropped[2],u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5],u_burst_router.event_resync,u_burst_router.read_count[0],u_burst_router.read_count[1],u_burst_router.read_count[2],u_burst_router.read_count[3],u_burst_router.read_count[4],u_burst_router.read_filled,u_burst_router.read_head[0],u_burst_router.read_head[1],u_burst_router.read_head[2],u_burst_router.read_head[3],u_burst_router.read_tail[0],u_burst_router.read_tail[1],u_burst_router.read_tail[2],u_burst_router.read_tail[3],u_burst_router.resync,u_burst_router.write_count[0],u_burst_router.write_count[1],u_burst_router.write_count[2],u_burst_router.write_count[3],u_burst_router.write_count[4],u_burst_router.write_filled,u_burst_router.write_head[0],u_burst_router.write_head[1],u_burst_router.write_head[2],u_burst_router.write_head[3],u_burst_router.write_tail[0],u_burst_router.write_tail[1],u_burst_router.write_tail[2],u_burst_router.write_tail[3]	u_burst_router
spare_inverter_10	INVx1_ASAP7_75t_R	u_burst_router.descriptors_dropped[5]	u_burst_router
spare_inverter_11	INVx1_ASAP7_75t_R	u_burst_router.read_filled	u_burst_router
spare_inverter_12	INVx1_ASAP7_75t_R	u_burst_router.write_head[1]	u_burst_router
spare_inverter_13	INVx1_ASAP7_75t_R	u_descriptor_fifo.entry[0][10],u_descriptor_fifo.entry[0][11],u_descriptor_fifo.entry[1][10],u_descriptor_fifo.entry[1][11],u_descriptor_fifo.entry[2][10],u_descriptor_fifo.entry[2][11],u_descriptor_fifo.entry[3][10],u_descriptor_fifo.entry[3][11],u_descriptor_fifo.entry[4][10],u_descriptor_fifo.entry[4][11],u_descriptor_fifo.entry[5][10],u_descriptor_fifo.entry[5][11],u_descriptor_fifo.entry[6][10],u_descriptor_fifo.entry[6][11],u_descriptor_fifo.entry[7][10],u_descriptor_fifo.entry[7][11]	u_descriptor_fifo
spare_inverter_14	INVx1_ASAP7_75t_R	u_descriptor_fifo.entry[2][10]	u_descriptor_fifo
spare_inverter_15	INVx1_ASAP7_75t_R	u_descriptor_fifo.entry[2][11]	u_descriptor_fifo
spare_inverter_16	INVx1_ASAP7_75t_R	u_descriptor_fifo.entry[3][10]	u_descriptor_fifo
spare_inverter_17	INVx1_ASAP7_75t_R	u_descriptor_fifo.entry[3][11]	u_descriptor_fifo
spare_inverter_18	INVx1_ASAP7_75t_R	u_descriptor_fifo.entry[4][10]	u_descriptor_fifo
spare_inverter_19	INVx1_ASAP7_75t_R	u_descriptor_fifo.entry[4][11]	u_descriptor_fifo
spare_inverter_2	INVx1_ASAP7_75t_R	u_burst_router.descriptors_dropped[0]	u_burst_router
spare_inverter_20	INVx1_ASAP7_75t_R	u_descriptor_fifo.entry[5][10]	u_descriptor_fifo
spare_inverter_21	INVx1_ASAP7_75t_R	u_descriptor_fifo.entry[5][11]	u_descriptor_fifo
spare_inverter_22	INVx1_ASAP7_75t_R	u_descriptor_fifo.entry[6][11]	u_descriptor_fifo
spare_inverter_23	INVx1_ASAP7_75t_R	u_descriptor_fifo.entry[7][11]	u_descriptor_fifo
spare_inverter_3	INVx1_ASAP7_75t_R	u_burst_router.descriptors_dropped[1],u_burst_router.descriptors_dropped[2],u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_inverter_4	INVx1_ASAP7_75t_R	u_burst_router.descriptors_dropped[2],u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_inverter_5	INVx1_ASAP7_75t_R	u_burst_router.descriptors_dropped[2]	u_burst_router
spare_inverter_6	INVx1_ASAP7_75t_R	u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_inverter_7	INVx1_ASAP7_75t_R	u_burst_router.descriptors_dropped[3],u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_inverter_8	INVx1_ASAP7_75t_R	u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
spare_inverter_9	INVx1_ASAP7_75t_R	u_burst_router.descriptors_dropped[4],u_burst_router.descriptors_dropped[5]	u_burst_router
