cell	kind	registers	unit
spare_114717	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0]	u_return_path
spare_134229	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0]	u_return_path
spare_141215	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0]	u_return_path
spare_141216	AO21x1_ASAP7_75t_R	u_return_path.res_valid[0]	u_return_path
spare_141217	INVx1_ASAP7_75t_R	u_return_path.res_valid[0]	u_return_path
spare_141218	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0]	u_return_path
spare_141219	AOI22x1_ASAP7_75t_R	u_return_path.res_valid[1]	u_return_path
spare_141220	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[1]	u_return_path
