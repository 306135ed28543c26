cell	kind	registers	unit
_081593_	INVx2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_081668_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_081669_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_081875_	BUFx4_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083132_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083133_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083134_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083135_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083351_	INVx2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083352_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083353_	INVx2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083381_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083383_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083384_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083419_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083420_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083421_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083786_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083787_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0]	u_return_path
_083790_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083792_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083800_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083802_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083803_	INVx2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083804_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083805_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083806_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083808_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083809_	INVx2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083810_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083811_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083812_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083815_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083816_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083817_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083818_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083819_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083820_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083821_	INVx2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083823_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083824_	INVx2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083825_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083826_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083827_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083831_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083832_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083833_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083835_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083836_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083837_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083838_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083841_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083842_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083843_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083845_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083846_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083851_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083852_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083853_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083854_	INVx2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083856_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083857_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083858_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083859_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083862_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083863_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083864_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083865_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083867_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083868_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083869_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083870_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083874_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083875_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083876_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083878_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083879_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083880_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083883_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083884_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083885_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083887_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083888_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083889_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083895_	AO21x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083896_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083898_	BUFx4_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083901_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083902_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083903_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083904_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083905_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083906_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083907_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083908_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083909_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083910_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083911_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083912_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083913_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083914_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083916_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_083919_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084556_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084557_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084627_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084628_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084860_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084861_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084862_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084863_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084868_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084870_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084871_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084872_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084873_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084874_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084875_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084876_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084877_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084878_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084879_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084880_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084881_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084882_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084883_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084884_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084885_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084886_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084887_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084888_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084889_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084890_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084891_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084951_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084952_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084953_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084992_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084993_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084994_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_084997_	BUFx4_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_085002_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_085125_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_085126_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_085127_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_085128_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_085129_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_085783_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0]	u_return_path
_102786_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_102899_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_102900_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_102901_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_102902_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_102903_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_102904_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_102905_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_102906_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_102907_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_102908_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_102909_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_102910_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_102911_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_102912_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_102913_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_102914_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103207_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103208_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103209_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103210_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103211_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103212_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103213_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103214_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103215_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103216_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103217_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103218_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103219_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103220_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103221_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103222_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103223_	OAI21x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103224_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103225_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103226_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103227_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103228_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103229_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103230_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103231_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103232_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103233_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103234_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103235_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103236_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103237_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103238_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103239_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103240_	OAI21x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103241_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103242_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103243_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103244_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103245_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103246_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103247_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103248_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103249_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103250_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103251_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103252_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103253_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103254_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103255_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103256_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103257_	XOR2x2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103258_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103259_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103260_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103261_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103262_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103263_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103264_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103265_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103266_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103267_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103268_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103269_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103270_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103271_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103272_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103273_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103274_	OAI21x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103275_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103276_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103277_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103278_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103279_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103280_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103281_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103282_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103283_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103284_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103285_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103286_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103287_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103288_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103289_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103290_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103291_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103293_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103294_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103295_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103296_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103297_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103298_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103299_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103300_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103301_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103302_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103303_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103304_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103305_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103306_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103307_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103308_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103309_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103310_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103311_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103312_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103313_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103314_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103315_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103316_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103317_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103318_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103319_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103320_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103321_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103322_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103323_	XOR2x2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103324_	AO21x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103325_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103326_	XOR2x2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103327_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103328_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103329_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103330_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103331_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103332_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103334_	AO21x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103342_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103343_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103344_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103345_	XNOR2x2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103346_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103347_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103348_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103349_	XOR2x2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103351_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103352_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103353_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103354_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103355_	XOR2x2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103356_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103357_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103358_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103362_	BUFx2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_103376_	BUFx4_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104249_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104250_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104251_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104252_	XOR2x2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104253_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104254_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104255_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104256_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104257_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104258_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104259_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104261_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104262_	AO21x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104263_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104264_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104265_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104266_	XOR2x2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104267_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104268_	AO21x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104269_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104270_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104271_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104272_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104273_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104274_	AO21x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_104275_	AO21x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_114717_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0]	u_return_path
_115020_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_115789_	OAI22x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_115859_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_116049_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_116071_	XOR2x2_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_124579_	AO21x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_124734_	AO21x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_131360_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_131361_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_134229_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0]	u_return_path
_134591_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_137353_	NAND2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_139327_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0],u_return_path.res_valid[1]	u_return_path
_139328_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0]	u_return_path
_141215_	AO22x1_ASAP7_75t_R	u_return_path.res_valid[0]	u_return_path
_141216_	AO21x1_ASAP7_75t_R	u_return_path.res_valid[0]	u_return_path
_141217_	INVx1_ASAP7_75t_R	u_return_path.res_valid[0]	u_return_path
_141218_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[0]	u_return_path
_141219_	AOI22x1_ASAP7_75t_R	u_return_path.res_valid[1]	u_return_path
_141220_	NOR2x1_ASAP7_75t_R	u_return_path.res_valid[1]	u_return_path
