# written by scripts/frozen_table.py (make eco3-frozen-table) from the ECO 3 stage's lists of changed
# and rerouted nets; make eco3-checks fails when the stage's lists and this table part
[frozen]
start = "build/eco2/primula_enc/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
except = [
  "eco3_*", "_00013_", "_00027_", "_00054_", "_00056_", "_00081_", "_00083_", "_00173_", "_00402_", "_00432_",
  "_00433_", "_00434_", "_00828_", "_00850_", "_00854_", "_00857_", "_00868_", "_00872_", "_00901_", "_00911_",
  "_00919_", "_01150_", "_01152_", "_01154_", "_01157_", "_01283_", "_01660_", "_01735_", "_01743_", "_02162_",
  "_02218_", "_02220_", "_02236_", "_07049_", "_07244_", "_07630_", "_07633_", "_07636_", "_07669_", "_07670_",
  "_07686_", "_07691_", "_08255_", "_08256_", "_08258_", "_08259_", "_08273_", "_08336_", "_08390_", "_08391_",
  "_08507_", "_08690_", "_09402_", "_09424_", "_09428_", "_09432_", "_09433_", "_09437_", "_09438_", "_09439_",
  "_09440_", "_09447_", "_09448_", "_09449_", "_09451_", "_09465_", "_09469_", "_09470_", "_09474_", "_09475_",
  "_09484_", "_09590_", "_09598_", "_09628_", "_09638_", "_09640_", "_09681_", "_09700_", "_09711_", "_09738_",
  "_09748_", "_09860_", "_09862_", "_09945_", "_09954_", "_09982_", "_09983_", "_09986_", "_09988_", "_09993_",
  "_09996_", "_10003_", "_10009_", "_10017_", "_10019_", "_10022_", "_10059_", "_10061_", "_10062_", "_10071_",
  "_10072_", "_10074_", "_10076_", "_10091_", "_10100_", "_10102_", "_10106_", "_10111_", "_10112_", "_10114_",
  "_10115_", "_10116_", "_10117_", "_10120_", "_10121_", "_10127_", "_10129_", "_10135_", "_10137_", "_10139_",
  "_10140_", "_10145_", "_10147_", "_10704_", "_10710_", "_10717_", "_10727_", "_10731_", "_10754_", "_10755_",
  "_10758_", "_10759_", "_10762_", "_10764_", "_10765_", "_10766_", "_10767_", "_10768_", "_10769_", "_10770_",
  "_10771_", "_10772_", "_10773_", "_10776_", "_10777_", "_10778_", "_10780_", "_10782_", "_10783_", "_10792_",
  "_10801_", "_10839_", "_11031_", "_11032_", "_11042_", "_11050_", "_11052_", "_11058_", "_11059_", "_11060_",
  "_11061_", "_11062_", "_11063_", "_11064_", "_11065_", "_11066_", "_11067_", "_11071_", "_11076_", "_11078_",
  "_11089_", "_11095_", "_11096_", "_11097_", "_11098_", "_11099_", "_11101_", "_11109_", "_11118_", "_11125_",
  "_11129_", "_11132_", "_11133_", "_11134_", "_11135_", "_11140_", "_11147_", "_11163_", "_11165_", "_11171_",
  "_11175_", "_11177_", "_11184_", "_11185_", "_11186_", "_11223_", "_11355_", "_11387_", "_11537_", "_11696_",
  "_12263_", "_12357_", "_12399_", "_12555_", "_12695_", "_12815_", "_12816_", "_12817_", "_12822_", "_12824_",
  "_12826_", "_12827_", "_12828_", "_12832_", "_12848_", "_12849_", "_12850_", "_12854_", "_12855_", "_12856_",
  "_12857_", "_12864_", "_12865_", "_12877_", "_13063_", "_13072_", "_13147_", "_13149_", "_13171_", "_13176_",
  "_13182_", "_13186_", "_13189_", "_13193_", "_13200_", "_13203_", "_13276_", "_13291_", "_13293_", "_13295_",
  "_13296_", "_13557_", "_13579_", "_13590_", "_13593_", "_13606_", "_13610_", "_13613_", "_13805_", "_13997_",
  "_13998_", "_14000_", "_14001_", "_14004_", "_14014_", "_14017_", "_14170_", "_14323_", "_14328_",
  "clknet_15_0_0_clk_core", "clknet_17_5__f_clk_core", "clknet_22_5__f_clk_core", "clknet_leaf_2_clk_reg",
  "clknet_leaf_424_clk_core", "clknet_leaf_429_clk_core", "net1028", "net1081", "net1088", "net1089", "net1090",
  "net1091", "net1092", "net1096", "net1098", "net1105", "net1107", "net1111", "net1118", "net1132", "net1133",
  "net1137", "net1145", "net1148", "net1153", "net1154", "net1155", "net1173", "net1242", "net1259", "net1270",
  "net1271", "net1272", "net1282", "net1283", "net1284", "net1285", "net1286", "net1287", "net1288", "net1316",
  "net1317", "net1318", "net1319", "net1323", "net1359", "net1366", "net1490", "net1514", "net1516", "net1658",
  "net1665", "net1671", "net1673", "net1675", "net1676", "net1677", "net1679", "net1680", "net1718", "net1720",
  "net1725", "net1726", "net1756", "net1760", "net1800", "net1807", "net1934", "net1935", "net1936", "net1937",
  "net1939", "net1940", "net1946", "net1948", "net1952", "net1954", "net1955", "net1956", "net1957", "net1961",
  "net1980", "net2088", "net2102", "net2105", "net2107", "net2108", "net2126", "net2154", "net2207", "net2232",
  "net2264", "net2270", "net2308", "net2314", "net2327", "net2331", "net2421", "net2444", "net2445", "net2449",
  "net2461", "net2474", "net2736", "net285", "net302", "net3027", "net3124", "net327", "net334", "net3463",
  "net3484", "net3487", "net362", "net3626", "net3630", "net3644", "net3814", "net3968", "net3970", "net3976",
  "net3977", "net3979", "net3982", "net3983", "net3984", "net3985", "net3987", "net3988", "net3989", "net3990",
  "net3991", "net3992", "net3993", "net3995", "net3996", "net3999", "net4001", "net4002", "net4004", "net4005",
  "net4006", "net4007", "net4008", "net4009", "net4011", "net4012", "net4013", "net4014", "net4015", "net4016",
  "net4017", "net4018", "net4019", "net4020", "net4021", "net4022", "net4025", "net4026", "net4027", "net4029",
  "net4036", "net4038", "net4039", "net4042", "net4043", "net4045", "net4047", "net4050", "net4057", "net4058",
  "net4059", "net4061", "net4064", "net4067", "net4068", "net4070", "net4072", "net4073", "net4074", "net4075",
  "net4079", "net4089", "net4091", "net4093", "net4095", "net4100", "net4101", "net4102", "net4103", "net4104",
  "net4105", "net4106", "net4107", "net4108", "net4109", "net4110", "net4112", "net4113", "net4114", "net4116",
  "net4118", "net4120", "net4125", "net4130", "net4131", "net4133", "net4134", "net4135", "net4137", "net4139",
  "net4141", "net4142", "net4146", "net4147", "net4149", "net4150", "net4151", "net4153", "net4154", "net4155",
  "net4157", "net4159", "net4162", "net4163", "net4164", "net4165", "net4166", "net4168", "net4169", "net4170",
  "net4171", "net4173", "net4175", "net4176", "net4177", "net4178", "net4179", "net418", "net4180", "net4182",
  "net4186", "net4188", "net4189", "net4190", "net4193", "net4195", "net4196", "net4197", "net4198", "net4199",
  "net4200", "net4201", "net4203", "net4204", "net4207", "net4208", "net4209", "net4210", "net4213", "net4214",
  "net4215", "net4217", "net4218", "net4220", "net4221", "net4224", "net4225", "net4226", "net4227", "net4228",
  "net4230", "net4231", "net4232", "net4236", "net4238", "net4239", "net4240", "net4241", "net4242", "net4243",
  "net4246", "net4248", "net4249", "net4250", "net4251", "net4252", "net4253", "net4254", "net4256", "net4257",
  "net4258", "net4259", "net426", "net4260", "net4261", "net4262", "net4263", "net4264", "net4265", "net427",
  "net4270", "net4271", "net4273", "net4276", "net4278", "net4279", "net428", "net4280", "net4282", "net4283",
  "net4284", "net4287", "net4288", "net4290", "net4291", "net4292", "net4293", "net4294", "net4295", "net4297",
  "net4300", "net4302", "net4304", "net4305", "net4308", "net4309", "net4310", "net4312", "net4313", "net4314",
  "net4315", "net4317", "net4320", "net4321", "net4323", "net4324", "net4325", "net4326", "net4327", "net4330",
  "net4333", "net4336", "net4340", "net4341", "net4343", "net4345", "net4346", "net4347", "net4348", "net4350",
  "net4351", "net4352", "net4353", "net4354", "net4356", "net4358", "net4360", "net4362", "net4363", "net4365",
  "net4366", "net4367", "net4368", "net4369", "net437", "net4374", "net4375", "net4376", "net4378", "net4379",
  "net4380", "net4388", "net4389", "net4391", "net4392", "net4393", "net4394", "net4396", "net4397", "net4398",
  "net4399", "net4402", "net4404", "net4408", "net4409", "net4415", "net4417", "net4422", "net4425", "net4427",
  "net4428", "net4429", "net4430", "net4431", "net4435", "net4438", "net4441", "net4445", "net4447", "net4454",
  "net4455", "net4459", "net4460", "net4461", "net4463", "net4464", "net4465", "net4467", "net4468", "net4471",
  "net4472", "net4473", "net4474", "net4477", "net4478", "net4480", "net4484", "net4485", "net4486", "net4487",
  "net4488", "net4489", "net4492", "net4495", "net4497", "net4498", "net450", "net4502", "net4505", "net4506",
  "net4510", "net4513", "net4519", "net4520", "net4521", "net4524", "net4525", "net4526", "net4529", "net4530",
  "net4531", "net4534", "net4544", "net4549", "net4552", "net4558", "net4561", "net4562", "net4569", "net4576",
  "net4578", "net4584", "net4587", "net4592", "net4595", "net4596", "net4598", "net4602", "net4604", "net4650",
  "net4655", "net4664", "net4665", "net4666", "net4671", "net4672", "net4673", "net4694", "net4710", "net4733",
  "net4765", "net485", "net486", "net488", "net490", "net4901", "net491", "net4920", "net496", "net497", "net499",
  "net500", "net5006", "net503", "net5038", "net5042", "net5046", "net506", "net5062", "net5073", "net5078",
  "net5079", "net5081", "net5085", "net509", "net510", "net5107", "net512", "net5126", "net513", "net5143",
  "net5146", "net515", "net5177", "net5184", "net5197", "net5209", "net5211", "net5212", "net5213", "net5214",
  "net5215", "net5230", "net5257", "net5259", "net5350", "net5355", "net5359", "net538", "net5477", "net5479",
  "net5482", "net5483", "net5487", "net5501", "net5517", "net5518", "net5519", "net5520", "net5537", "net5544",
  "net5549", "net5550", "net5581", "net5582", "net571", "net572", "net573", "net591", "net592", "net599", "net600",
  "net601", "net6509", "net6528", "net6529", "net6530", "net6531", "net6532", "net6533", "net662", "net665",
  "net6651", "net6912", "net6924", "net6928", "net6944", "net6993", "net7018", "net7077", "net7078", "net7081",
  "net7082", "net7123", "net7125", "net7127", "net7148", "net7149", "net7150", "net7151", "net7153", "net7154",
  "net7155", "net7156", "net7157", "net7158", "net7165", "net7167", "net7168", "net7171", "net7172", "net7174",
  "net7175", "net7177", "net7178", "net7180", "net7183", "net7189", "net7190", "net7194", "net7196", "net7197",
  "net7198", "net7201", "net7204", "net7206", "net7207", "net7209", "net7211", "net7214", "net7217", "net7218",
  "net7219", "net7220", "net7221", "net7222", "net7224", "net7225", "net7226", "net7227", "net7229", "net7233",
  "net7234", "net7235", "net7236", "net7240", "net7241", "net7243", "net7244", "net7263", "net7274", "net7285",
  "net7289", "net730", "net7323", "net7326", "net7369", "net7370", "net7374", "net7378", "net7395", "net7396",
  "net7455", "net7456", "net7457", "net7495", "net7501", "net7506", "net7507", "net753", "net7539", "net758",
  "net761", "net767", "net768", "net7736", "net7745", "net7746", "net7747", "net7748", "net775", "net7751",
  "net7752", "net7753", "net7754", "net7755", "net7757", "net7759", "net7760", "net7762", "net7768", "net7770",
  "net780", "net782", "net791", "net7949", "net7950", "net7952", "net7953", "net7955", "net7956", "net7958",
  "net7959", "net7962", "net7963", "net7967", "net7968", "net797", "net7970", "net7973", "net7976", "net7982",
  "net7983", "net7984", "net7990", "net7997", "net8002", "net8003", "net8009", "net8010", "net802", "net805",
  "net8059", "net8060", "net8061", "net8069", "net8070", "net8071", "net8072", "net8082", "net8085", "net8090",
  "net8135", "net8150", "net8152", "net8153", "net8154", "net819", "net8199", "net8219", "net8280", "net842",
  "net843", "net844", "net854", "net8616", "net8620", "net8680", "net869", "net871", "net876", "net8792", "net8799",
  "net884", "net8892", "net8894", "net890", "net8904", "net8910", "net8924", "net8956", "net897", "net8973",
  "net8978", "net900", "net9022", "net9047", "net9048", "net906", "net9070", "net9079", "net9080", "net9082",
  "net9093", "net9094", "net9096", "net9101", "net9102", "net9107", "net9112", "net9114", "net9115", "net9117",
  "net9118", "net9120", "net9121", "net9127", "net9128", "net9129", "net9134", "net9135", "net9136", "net9139",
  "net9140", "net9142", "net9143", "net9144", "net9148", "net915", "net9154", "net9155", "net9156", "net9157",
  "net9158", "net9159", "net9160", "net9161", "net9163", "net9164", "net9165", "net9169", "net9170", "net9173",
  "net9174", "net9176", "net9177", "net918", "net9180", "net9181", "net9182", "net9183", "net9184", "net9192",
  "net9193", "net9194", "net9195", "net9198", "net9200", "net9205", "net9207", "net9208", "net9209", "net921",
  "net922", "net9221", "net9223", "net9224", "net9225", "net9228", "net9230", "net9231", "net9232", "net9236",
  "net9240", "net9247", "net927", "net9275", "net9277", "net9279", "net9281", "net9282", "net9285", "net9286",
  "net9297", "net9299", "net9300", "net9301", "net9306", "net9307", "net9309", "net934", "net9348", "net935",
  "net9363", "net9385", "net9388", "net9389", "net939", "net9392", "net9393", "net9394", "net9396", "net9397",
  "net943", "net9463", "net9476", "net9511", "net954", "net956", "net9624", "net9646", "net966", "net9780",
  "net9835", "net988", "pos_position[12]", "pos_position[13]", "pos_valid", "reg_rdata[18]", "scan_mode",
  "spare_g14_tie_0_net", "spare_g14_tie_1_net", "spare_g16_tie_0_net", "spare_g16_tie_1_net", "spare_g22_tie_0_net",
  "spare_g22_tie_1_net", "spare_g33_tie_1_net", "spare_g37_tie_0_net", "spare_g40_tie_0_net", "spare_g40_tie_1_net",
  "spare_g46_tie_0_net", "spare_g46_tie_1_net", "spare_g48_tie_0_net", "spare_g48_tie_1_net", "spare_g51_tie_1_net",
  "spare_g56_tie_0_net", "spare_g56_tie_1_net", "spare_g57_tie_0_net", "spare_g57_tie_1_net", "spare_g58_tie_0_net",
  "spare_g58_tie_1_net", "spare_g61_tie_0_net", "spare_g61_tie_1_net", "spare_g64_tie_0_net", "spare_g64_tie_1_net",
  "spare_g67_tie_0_net", "spare_g67_tie_1_net", "spare_g69_tie_1_net", "spare_g70_tie_1_net", "spare_g73_tie_1_net",
  "spare_g74_tie_0_net", "spare_g74_tie_1_net", "spare_g76_tie_0_net", "u_nonius.fault_26",
  "u_nonius.position_28\\[0\\]", "u_nonius.position_28\\[17\\]", "u_nonius.position_28\\[23\\]",
  "u_nonius.position_28\\[4\\]", "u_nonius.residual_24\\[18\\]", "u_nonius.residual_24\\[30\\]",
  "u_nonius.residual_27\\[14\\]", "u_nonius.status_28\\[1\\]", "u_nonius.unsettled_27",
  "u_nonius.velocity_24\\[3\\]", "u_nonius.velocity_25\\[13\\]", "u_nonius.velocity_25\\[2\\]",
  "u_nonius.velocity_26\\[0\\]", "u_nonius.velocity_26\\[13\\]", "u_nonius.velocity_26\\[16\\]",
  "u_nonius.velocity_27\\[10\\]", "u_nonius.velocity_27\\[13\\]", "u_nonius.velocity_27\\[16\\]",
  "u_nonius.velocity_27\\[1\\]", "u_nonius.velocity_27\\[2\\]", "u_nonius.velocity_27\\[3\\]",
  "u_nonius.velocity_28\\[10\\]", "u_nonius.velocity_28\\[16\\]", "u_nonius.velocity_28\\[1\\]",
  "u_nonius.velocity_28\\[20\\]", "u_nonius.velocity_28\\[2\\]", "u_nonius.velocity_28\\[4\\]",
  "u_reg_file.access_addr\\[0\\]", "u_reg_file.access_wdata\\[0\\]", "u_reg_file.access_wdata\\[1\\]",
  "u_reg_file.access_wdata\\[20\\]", "u_reg_file.access_wdata\\[21\\]", "u_reg_file.access_wdata\\[24\\]",
  "u_reg_file.access_wdata\\[27\\]", "u_reg_file.access_wdata\\[4\\]", "u_reg_file.nonius_tol\\[20\\]",
  "u_reg_file.proj_cycles\\[1\\]", "u_reg_file.rdata\\[11\\]", "u_reg_file.rdata\\[19\\]",
  "u_reg_file.rdata\\[20\\]", "u_reg_file.rdata\\[21\\]", "u_reg_file.rdata\\[26\\]", "u_reg_file.rdata\\[29\\]",
  "u_reg_file.rdata\\[31\\]", "u_reg_file.rdata\\[9\\]", "u_reg_port.count\\[1\\]", "u_reg_port.held_addr\\[11\\]",
  "u_reg_port.held_wdata\\[21\\]", "u_reg_port.held_wdata\\[4\\]", "u_reg_port.state\\[0\\]",
  "u_reset_core.rst_sync_n", "u_table.table_rdata\\[17\\]", "u_table.table_rdata\\[18\\]",
  "u_table.table_rdata\\[19\\]", "u_table.table_rdata\\[22\\]", "u_table.u_lane0.cor_angle\\[10\\]",
  "u_table.u_lane0.cor_angle\\[1\\]", "u_table.u_lane0.cor_angle\\[4\\]", "u_table.u_lane0.cor_angle\\[5\\]",
  "u_table.u_lane0.cor_angle\\[6\\]", "u_table.u_lane0.cor_angle\\[7\\]", "u_table.u_lane0.cor_angle\\[8\\]",
  "u_table.u_lane0.cor_angle\\[9\\]", "u_table.u_lane0.cor_capture\\[0\\]", "u_table.u_lane0.cor_capture\\[10\\]",
  "u_table.u_lane0.cor_capture\\[11\\]", "u_table.u_lane0.cor_capture\\[12\\]",
  "u_table.u_lane0.cor_capture\\[13\\]", "u_table.u_lane0.cor_capture\\[14\\]",
  "u_table.u_lane0.cor_capture\\[15\\]", "u_table.u_lane0.cor_capture\\[18\\]",
  "u_table.u_lane0.cor_capture\\[1\\]", "u_table.u_lane0.cor_capture\\[23\\]",
  "u_table.u_lane0.cor_capture\\[26\\]", "u_table.u_lane0.cor_capture\\[2\\]",
  "u_table.u_lane0.cor_capture\\[30\\]", "u_table.u_lane0.cor_capture\\[3\\]", "u_table.u_lane0.cor_capture\\[4\\]",
  "u_table.u_lane0.cor_capture\\[7\\]", "u_table.u_lane0.cor_capture\\[8\\]", "u_table.u_lane0.cor_capture\\[9\\]",
  "u_table.u_lane0.cor_din\\[31\\]", "u_table.u_lane0.cor_din\\[7\\]", "u_table.u_lane0.cor_valid",
  "u_table.u_lane0.learn_rdata\\[15\\]", "u_table.u_lane0.learn_rdata\\[16\\]",
  "u_table.u_lane0.learn_rdata\\[17\\]", "u_table.u_lane0.learn_rdata\\[18\\]",
  "u_table.u_lane0.learn_rdata\\[20\\]", "u_table.u_lane0.learn_rdata\\[21\\]",
  "u_table.u_lane0.learn_rdata\\[23\\]", "u_table.u_lane0.learn_rdata\\[24\\]",
  "u_table.u_lane0.learn_rdata\\[25\\]", "u_table.u_lane0.learn_rdata\\[28\\]",
  "u_table.u_lane0.product_low_32\\[10\\]", "u_table.u_lane1.cor_capture\\[0\\]",
  "u_table.u_lane1.cor_capture\\[10\\]", "u_table.u_lane1.cor_capture\\[14\\]",
  "u_table.u_lane1.cor_capture\\[15\\]", "u_table.u_lane1.cor_capture\\[17\\]",
  "u_table.u_lane1.cor_capture\\[1\\]", "u_table.u_lane1.cor_capture\\[21\\]",
  "u_table.u_lane1.cor_capture\\[23\\]", "u_table.u_lane1.cor_capture\\[24\\]",
  "u_table.u_lane1.cor_capture\\[25\\]", "u_table.u_lane1.cor_capture\\[28\\]",
  "u_table.u_lane1.cor_capture\\[2\\]", "u_table.u_lane1.cor_capture\\[31\\]", "u_table.u_lane1.cor_capture\\[4\\]",
  "u_table.u_lane1.cor_capture\\[5\\]", "u_table.u_lane1.cor_capture\\[8\\]",
  "u_table.u_lane1.entry_word\\[0\\]\\[23\\]", "u_table.u_lane1.entry_word\\[1\\]\\[15\\]",
  "u_table.u_lane1.fraction_31\\[2\\]", "u_table.u_lane1.learn_capture\\[15\\]",
  "u_table.u_lane1.learn_capture\\[18\\]", "u_table.u_lane1.learn_capture\\[20\\]",
  "u_table.u_lane1.learn_capture\\[21\\]", "u_table.u_lane1.learn_capture\\[29\\]",
  "u_table.u_lane1.learn_capture\\[2\\]", "u_table.u_lane1.learn_capture\\[30\\]",
  "u_table.u_lane1.learn_capture\\[9\\]", "u_table.u_lane1.learn_done", "u_table.u_lane1.learn_rdata\\[0\\]",
  "u_table.u_lane1.learn_rdata\\[10\\]", "u_table.u_lane1.learn_rdata\\[11\\]",
  "u_table.u_lane1.learn_rdata\\[12\\]", "u_table.u_lane1.learn_rdata\\[14\\]",
  "u_table.u_lane1.learn_rdata\\[16\\]", "u_table.u_lane1.learn_rdata\\[17\\]",
  "u_table.u_lane1.learn_rdata\\[18\\]", "u_table.u_lane1.learn_rdata\\[19\\]",
  "u_table.u_lane1.learn_rdata\\[1\\]", "u_table.u_lane1.learn_rdata\\[20\\]",
  "u_table.u_lane1.learn_rdata\\[21\\]", "u_table.u_lane1.learn_rdata\\[22\\]",
  "u_table.u_lane1.learn_rdata\\[23\\]", "u_table.u_lane1.learn_rdata\\[24\\]",
  "u_table.u_lane1.learn_rdata\\[25\\]", "u_table.u_lane1.learn_rdata\\[26\\]",
  "u_table.u_lane1.learn_rdata\\[27\\]", "u_table.u_lane1.learn_rdata\\[28\\]",
  "u_table.u_lane1.learn_rdata\\[29\\]", "u_table.u_lane1.learn_rdata\\[2\\]",
  "u_table.u_lane1.learn_rdata\\[30\\]", "u_table.u_lane1.learn_rdata\\[31\\]",
  "u_table.u_lane1.learn_rdata\\[3\\]", "u_table.u_lane1.learn_rdata\\[4\\]", "u_table.u_lane1.learn_rdata\\[5\\]",
  "u_table.u_lane1.learn_rdata\\[6\\]", "u_table.u_lane1.learn_rdata\\[8\\]", "u_table.u_lane1.learn_rdata\\[9\\]",
  "u_table.u_lane1.port_a_addr\\[0\\]", "u_table.u_lane1.port_a_addr\\[1\\]", "u_table.u_lane1.port_a_addr\\[2\\]",
  "u_table.u_lane1.port_a_addr\\[3\\]", "u_table.u_lane1.port_a_addr\\[4\\]", "u_table.u_lane1.port_a_addr\\[6\\]",
  "u_table.u_lane1.port_a_addr\\[7\\]", "u_table.u_lane1.port_a_din\\[0\\]",
  "u_table.u_lane1.product_high_32\\[23\\]", "u_table.u_lane1.slot_access\\[3\\]",
  "u_table.u_lane1.slot_forward_access\\[3\\]\\[0\\]", "u_table.u_lane1.slot_forward_access\\[3\\]\\[1\\]",
  "u_table.u_lane1.slot_forward_update\\[1\\]\\[0\\]", "u_table.u_lane1.slot_forward_update\\[2\\]\\[0\\]",
  "u_table.u_lane1.slot_forward_update\\[3\\]\\[1\\]", "u_table.u_lane1.slot_residual\\[3\\]\\[0\\]",
  "u_table.u_lane1.slot_residual\\[3\\]\\[11\\]", "u_table.u_lane1.slot_residual\\[3\\]\\[13\\]",
  "u_table.u_lane1.slot_residual\\[3\\]\\[14\\]", "u_table.u_lane1.slot_residual\\[3\\]\\[15\\]",
  "u_table.u_lane1.slot_residual\\[3\\]\\[2\\]", "u_table.u_lane1.slot_residual\\[3\\]\\[8\\]",
  "u_table.u_lane1.slot_same\\[3\\]", "u_table.u_lane1.slot_sector\\[2\\]\\[7\\]",
  "u_table.u_lane1.slot_sector\\[3\\]\\[0\\]", "u_table.u_lane1.slot_sector\\[3\\]\\[2\\]",
  "u_table.u_lane1.slot_sector\\[3\\]\\[3\\]", "u_table.u_lane1.slot_sector\\[3\\]\\[5\\]",
  "u_table.u_lane1.slot_sector\\[3\\]\\[6\\]", "u_table.u_lane1.slot_sector\\[3\\]\\[7\\]",
  "u_table.u_lane1.write_addr\\[0\\]", "u_table.u_lane1.write_data\\[13\\]", "u_table.u_lane1.write_data\\[23\\]",
  "u_table.u_lane1.write_data\\[28\\]", "u_table.u_lane1.write_data\\[29\\]", "u_table.u_lane1.written_2\\[12\\]",
  "u_table.u_lane1.written_2\\[15\\]", "u_table.u_lane1.written_2\\[20\\]", "u_table.u_lane1.written_2\\[23\\]",
  "u_table.u_lane1.written_2\\[28\\]", "u_table.u_lane1.written_2\\[29\\]", "u_table.u_lane1.written_3\\[11\\]",
  "u_table.u_lane1.written_3\\[15\\]", "u_table.u_lane1.written_3\\[20\\]", "u_table.u_lane1.written_3\\[21\\]",
  "u_table.u_lane1.written_3\\[24\\]", "u_table.u_lane1.written_3\\[29\\]", "u_table.u_lane2.cor_access\\[2\\]",
  "u_table.u_lane2.cor_addr\\[3\\]", "u_table.u_lane2.cor_din\\[1\\]", "u_table.u_lane2.learn_capture\\[24\\]",
  "u_table.u_lane2.learn_capture\\[30\\]", "u_table.u_lane2.learn_done", "u_table.u_lane2.learn_rdata\\[19\\]",
  "u_table.u_lane2.slot_forward_access\\[1\\]\\[0\\]", "u_table.u_lane2.slot_residual\\[3\\]\\[12\\]",
  "u_table.u_lane2.slot_same\\[1\\]", "u_table.u_lane2.slot_sector\\[3\\]\\[1\\]",
  "u_table.u_lane2.slot_sector\\[3\\]\\[2\\]", "u_table.u_lane2.slot_sector\\[3\\]\\[3\\]",
  "u_table.u_lane2.slot_sector\\[3\\]\\[4\\]", "u_table.u_lane2.slot_sector\\[3\\]\\[5\\]",
  "u_table.u_lane2.slot_sector\\[3\\]\\[7\\]", "u_table.u_lane2.slot_writer\\[3\\]",
  "u_table.u_lane2.write_addr\\[2\\]", "u_table.u_lane2.written_2\\[10\\]", "u_table.u_lane3.cor_access\\[2\\]",
  "u_table.u_lane3.entry_word\\[1\\]\\[29\\]", "u_table.u_lane3.learn_done", "u_table.u_lane3.learn_rdata\\[12\\]",
  "u_table.u_lane3.learn_rdata\\[13\\]", "u_table.u_lane3.learn_rdata\\[14\\]",
  "u_table.u_lane3.learn_rdata\\[18\\]", "u_table.u_lane3.learn_rdata\\[5\\]", "u_table.u_lane3.learn_rdata\\[6\\]",
  "u_table.u_lane3.learn_rdata\\[7\\]", "u_table.u_lane3.port_a_addr\\[1\\]",
  "u_table.u_lane3.slot_sector\\[3\\]\\[0\\]", "u_table.u_lane3.slot_sector\\[3\\]\\[1\\]",
  "u_table.u_lane3.slot_sector\\[3\\]\\[2\\]", "u_table.u_lane3.slot_sector\\[3\\]\\[3\\]",
  "u_table.u_lane3.slot_sector\\[3\\]\\[5\\]", "u_table.u_lane3.slot_sector\\[3\\]\\[6\\]",
  "u_table.u_lane3.slot_writer\\[2\\]", "u_table.u_lane3.slot_writer\\[3\\]", "u_table.u_lane3.written_3\\[25\\]"
]
reason = "ECO 3 is made in metal only on release 1.4's top: spare inputs move from their tie nets to logic nets and spare outputs drive new nets, the held registers' resets move to tie-high nets, the reset pins of the core reset tree are regrouped among its buffers so that the registers that feed the SRAM pin registers take the edge-aligned reset from a tree of spares, and only the top's signal metals and vias change; except names the stage's nets: eco3_* are the new nets, the others are release nets whose pins changed, tie nets left without loads, nets left without pins, and nets whose wires the router moved to make room, as the stage lists them against release 1.4's DEF and scripts/check_frozen_except.py holds them"
