# Capture partition after release 1.1's functional ECO (saturating, loadable counters), from 1.0's routed database
include = "signoff/dmc_capture_eco1.limits.toml"
design = "designs/dmc_capture_eco1.json"

[files]
synth = "build/flow/results/asap7/dmc_capture/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/dmc_capture/eco1/6_final.odb"
gds = "build/flow/results/asap7/dmc_capture/eco1/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Macros of the rest of the unit, which the top's bench simulates around the partition
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/dmc_capture_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_capture_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Partition budgets from the specification, Partition budgets: one cycle is shared between the levels
[[timing.port]]
name = "*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "cand_pop"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "verdict_*"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.500]

# The register bus is word addressed. Counter loads read every data bit, so only the byte offset is unread.
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the bus is word addressed"

# The ECO starts from 1.0's routed partition: new cells go into free sites, and no start cell moves
[frozen]
start = "build/flow/results/asap7/dmc_capture/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# Exceptions, written by make eco1-exceptions (eco/eco_frozen.py) from the apply step's cell list: the
# 15 new registers u_regs/request_data[30:16] (new sinks of the clock tree), the counter registers,
# which take the patched netlist's names, and the dead gates that the ECO removed.
except = [
  "u_regs.request_data[16]$_DFF_P_",
  "u_regs.request_data[17]$_DFF_P_",
  "u_regs.request_data[18]$_DFF_P_",
  "u_regs.request_data[19]$_DFF_P_",
  "u_regs.request_data[20]$_DFF_P_",
  "u_regs.request_data[21]$_DFF_P_",
  "u_regs.request_data[22]$_DFF_P_",
  "u_regs.request_data[23]$_DFF_P_",
  "u_regs.request_data[24]$_DFF_P_",
  "u_regs.request_data[25]$_DFF_P_",
  "u_regs.request_data[26]$_DFF_P_",
  "u_regs.request_data[27]$_DFF_P_",
  "u_regs.request_data[28]$_DFF_P_",
  "u_regs.request_data[29]$_DFF_P_",
  "u_regs.request_data[30]$_DFF_P_",
  "u_regs.g_counter[*].u_counter.count[*]*",
  "_23765_",
  "_23767_",
  "_23771_",
  "_23773_",
  "_23774_",
  "_23775_",
  "_23776_",
  "_23777_",
  "_23778_",
  "_23779_",
  "_23780_",
  "_23781_",
  "_23782_",
  "_23783_",
  "_23784_",
  "_23785_",
  "_23786_",
  "_23787_",
  "_23788_",
  "_23789_",
  "_23791_",
  "_23792_",
  "_23793_",
  "_23794_",
  "_23795_",
  "_23796_",
  "_23797_",
  "_23798_",
  "_23799_",
  "_23800_",
  "_23801_",
  "_23802_",
  "_23803_",
  "_23804_",
  "_23805_",
  "_23806_",
  "_23807_",
  "_23808_",
  "_23809_",
  "_23810_",
  "_23811_",
  "_23812_",
  "_23813_",
  "_23814_",
  "_23815_",
  "_23816_",
  "_23817_",
  "_23818_",
  "_23819_",
  "_23820_",
  "_23821_",
  "_23822_",
  "_23823_",
  "_23824_",
  "_23825_",
  "_23826_",
  "_23827_",
  "_23828_",
  "_23829_",
  "_23831_",
  "_23832_",
  "_23833_",
  "_23834_",
  "_23835_",
  "_23836_",
  "_23837_",
  "_23838_",
  "_23839_",
  "_23840_",
  "_23841_",
  "_23842_",
  "_23843_",
  "_23844_",
  "_23845_",
  "_23846_",
  "_23847_",
  "_23848_",
  "_23849_",
  "_23850_",
  "_23851_",
  "_23852_",
  "_23853_",
  "_23854_",
  "_23855_",
  "_23856_",
  "_23857_",
  "_23858_",
  "_23859_",
  "_23860_",
  "_23861_",
  "_23862_",
  "_23863_",
  "_23864_",
  "_23865_",
  "_23866_",
  "_23871_",
  "_23878_",
  "_23879_",
  "_23881_",
  "_23882_",
  "_23883_",
  "_23884_",
  "_23885_",
  "_23886_",
  "_23887_",
  "_23888_",
  "_23889_",
  "_23890_",
  "_23891_",
  "_23892_",
  "_23893_",
  "_23894_",
  "_23895_",
  "_23896_",
  "_23897_",
  "_23898_",
  "_23899_",
  "_23900_",
  "_23902_",
  "_23903_",
  "_23904_",
  "_23905_",
  "_23906_",
  "_23907_",
  "_23908_",
  "_23909_",
  "_23910_",
  "_23911_",
  "_23912_",
  "_23913_",
  "_23914_",
  "_23915_",
  "_23916_",
  "_23917_",
  "_23918_",
  "_23919_",
  "_23920_",
  "_23921_",
  "_23922_",
  "_23923_",
  "_23924_",
  "_23925_",
  "_23926_",
  "_23927_",
  "_23928_",
  "_23929_",
  "_23930_",
  "_23931_",
  "_23932_",
  "_23933_",
  "_23934_",
  "_23936_",
  "_23937_",
  "_23938_",
  "_23939_",
  "_23940_",
  "_23941_",
  "_23942_",
  "_23943_",
  "_23944_",
  "_23945_",
  "_23946_",
  "_23947_",
  "_23948_",
  "_23949_",
  "_23950_",
  "_23951_",
  "_23952_",
  "_23953_",
  "_23954_",
  "_23955_",
  "_23956_",
  "_23957_",
  "_23958_",
  "_23959_",
  "_23960_",
  "_23961_",
  "_23962_",
  "_23963_",
  "_23964_",
  "_23965_",
  "_23966_",
  "_23967_",
  "_23968_",
  "_23969_",
  "_23970_",
  "_23971_",
  "_24940_",
  "_24941_",
  "_24943_",
  "_24944_",
  "_24945_",
  "_24946_",
  "_24947_",
  "_24948_",
  "_24949_",
  "_24950_",
  "_24951_",
  "_24952_",
  "_24953_",
  "_24954_",
  "_24955_",
  "_24956_",
  "_24957_",
  "_24958_",
  "_24959_",
  "_24961_",
  "_24962_",
  "_24963_",
  "_24964_",
  "_24965_",
  "_24966_",
  "_24967_",
  "_24968_",
  "_24969_",
  "_24970_",
  "_24971_",
  "_24972_",
  "_24973_",
  "_24974_",
  "_24975_",
  "_24976_",
  "_24977_",
  "_24978_",
  "_24979_",
  "_24980_",
  "_24981_",
  "_24982_",
  "_24983_",
  "_24984_",
  "_24985_",
  "_24986_",
  "_24987_",
  "_24988_",
  "_24989_",
  "_24990_",
  "_24991_",
  "_24992_",
  "_24993_",
  "_24994_",
  "_24995_",
  "_24996_",
  "_24997_",
  "_24998_",
  "_24999_",
  "_25000_",
  "_25002_",
  "_25003_",
  "_25004_",
  "_25005_",
  "_25006_",
  "_25007_",
  "_25008_",
  "_25009_",
  "_25010_",
  "_25011_",
  "_25012_",
  "_25013_",
  "_25014_",
  "_25015_",
  "_25016_",
  "_25017_",
  "_25018_",
  "_25019_",
  "_25020_",
  "_25021_",
  "_25022_",
  "_25023_",
  "_25024_",
  "_25025_",
  "_25026_",
  "_25027_",
  "_25028_",
  "_25029_",
  "_25030_",
  "_25031_",
  "_25032_",
  "_25033_",
  "_25034_",
  "_25040_",
  "_25041_",
  "_25043_",
  "_25044_",
  "_25045_",
  "_25046_",
  "_25047_",
  "_25048_",
  "_25049_",
  "_25050_",
  "_25051_",
  "_25052_",
  "_25053_",
  "_25054_",
  "_25055_",
  "_25056_",
  "_25057_",
  "_25058_",
  "_25059_",
  "_25060_",
  "_25061_",
  "_25062_",
  "_25063_",
  "_25065_",
  "_25066_",
  "_25067_",
  "_25068_",
  "_25069_",
  "_25070_",
  "_25071_",
  "_25072_",
  "_25073_",
  "_25074_",
  "_25075_",
  "_25076_",
  "_25077_",
  "_25078_",
  "_25079_",
  "_25080_",
  "_25081_",
  "_25082_",
  "_25083_",
  "_25084_",
  "_25085_",
  "_25086_",
  "_25087_",
  "_25088_",
  "_25089_",
  "_25090_",
  "_25091_",
  "_25092_",
  "_25093_",
  "_25094_",
  "_25095_",
  "_25096_",
  "_25098_",
  "_25099_",
  "_25100_",
  "_25101_",
  "_25102_",
  "_25103_",
  "_25104_",
  "_25106_",
  "_25107_",
  "_25108_",
  "_25109_",
  "_25110_",
  "_25111_",
  "_25112_",
  "_25113_",
  "_25114_",
  "_25115_",
  "_25116_",
  "_25117_",
  "_25118_",
  "_25119_",
  "_25120_",
  "_25121_",
  "_25122_",
  "_25123_",
  "_25124_",
  "_25125_",
  "_25126_",
  "_25127_",
  "_25128_",
  "_25129_",
  "_25130_",
  "_25131_",
  "_25132_",
  "_25133_",
  "_25134_",
  "_25135_",
  "_25136_",
  "_25137_",
  "_25141_",
  "_25143_",
  "_25144_",
  "_25145_",
  "_25146_",
  "_25147_",
  "_25148_",
  "_25149_",
  "_25150_",
  "_25151_",
  "_25152_",
  "_25153_",
  "_25154_",
  "_25155_",
  "_25156_",
  "_25157_",
  "_25158_",
  "_25160_",
  "_25161_",
  "_25162_",
  "_25163_",
  "_25164_",
  "_25165_",
  "_25166_",
  "_25167_",
  "_25168_",
  "_25169_",
  "_25170_",
  "_25171_",
  "_25172_",
  "_25173_",
  "_25174_",
  "_25175_",
  "_25176_",
  "_25177_",
  "_25178_",
  "_25179_",
  "_25180_",
  "_25181_",
  "_25182_",
  "_25183_",
  "_25184_",
  "_25185_",
  "_25186_",
  "_25187_",
  "_25188_",
  "_25189_",
  "_25190_",
  "_25191_",
  "_25192_",
  "_25194_",
  "_25195_",
  "_25196_",
  "_25197_",
  "_25198_",
  "_25199_",
  "_25200_",
  "_25201_",
  "_25202_",
  "_25203_",
  "_25204_",
  "_25205_",
  "_25206_",
  "_25207_",
  "_25208_",
  "_25209_",
  "_25210_",
  "_25211_",
  "_25212_",
  "_25213_",
  "_25214_",
  "_25215_",
  "_25216_",
  "_25217_",
  "_25218_",
  "_25219_",
  "_25220_",
  "_25221_",
  "_25222_",
  "_25223_",
  "_25224_",
  "_25225_",
  "_25226_",
  "_25227_",
  "_25228_",
  "_25229_",
  "_25230_",
  "_25231_",
  "_25233_",
  "_25234_",
  "_25236_",
  "_25237_",
  "_25238_",
  "_25239_",
  "_25241_",
  "_25242_",
  "_25243_",
  "_25244_",
  "_25245_",
  "_25246_",
  "_25247_",
  "_25248_",
  "_25249_",
  "_25251_",
  "_25252_",
  "_25253_",
  "_25254_",
  "_25255_",
  "_25256_",
  "_25257_",
  "_25258_",
  "_25259_",
  "_25260_",
  "_25261_",
  "_25262_",
  "_25263_",
  "_25264_",
  "_25265_",
  "_25266_",
  "_25267_",
  "_25268_",
  "_25269_",
  "_25270_",
  "_25271_",
  "_25272_",
  "_25273_",
  "_25274_",
  "_25275_",
  "_25276_",
  "_25277_",
  "_25278_",
  "_25279_",
  "_25280_",
  "_25281_",
  "_25282_",
  "_25283_",
  "_25284_",
  "_25285_",
  "_25287_",
  "_25288_",
  "_25290_",
  "_25291_",
  "_25292_",
  "_25293_",
  "_25294_",
  "_25295_",
  "_25296_",
  "_25297_",
  "_25298_",
  "_25299_",
  "_25300_",
  "_25301_",
  "_25302_",
  "_25303_",
  "_25304_",
  "_25305_",
  "_25306_",
  "_25307_",
  "_25308_",
  "_25309_",
  "_25310_",
  "_25311_",
  "_25312_",
  "_25313_",
  "_25314_",
  "_25315_",
  "_25316_",
  "_25317_",
  "_25318_",
  "_25319_",
  "_25320_",
  "_25321_",
  "_25322_",
  "_25323_",
  "_25324_",
  "_25325_",
  "_25328_",
  "_25329_",
  "_25331_",
  "_25332_",
  "_25333_",
  "_25334_",
  "_25335_",
  "_25336_",
  "_25337_",
  "_25338_",
  "_25339_",
  "_25340_",
  "_25341_",
  "_25342_",
  "_25343_",
  "_25345_",
  "_25346_",
  "_25347_",
  "_25348_",
  "_25349_",
  "_25350_",
  "_25351_",
  "_25352_",
  "_25353_",
  "_25354_",
  "_25355_",
  "_25356_",
  "_25357_",
  "_25358_",
  "_25359_",
  "_25360_",
  "_25361_",
  "_25362_",
  "_25363_",
  "_25364_",
  "_25365_",
  "_25366_",
  "_25367_",
  "_25368_",
  "_25369_",
  "_25370_",
  "_25371_",
  "_25372_",
  "_25373_",
  "_25374_",
  "_25375_",
  "_25376_",
  "_25377_",
  "_25378_",
  "_25380_",
  "_25381_",
  "_25382_",
  "_25383_",
  "_25384_",
  "_25385_",
  "_25386_",
  "_25387_",
  "_25388_",
  "_25389_",
  "_25390_",
  "_25391_",
  "_25392_",
  "_25393_",
  "_25394_",
  "_25395_",
  "_25396_",
  "_25397_",
  "_25398_",
  "_25399_",
  "_25400_",
  "_25401_",
  "_25402_",
  "_25403_",
  "_25404_",
  "_25405_",
  "_25406_",
  "_25407_",
  "_25408_",
  "_25409_",
  "_25410_",
  "_25411_",
  "_25412_",
  "_25413_",
  "_25414_",
  "_25415_",
  "_25416_",
  "_25417_",
  "_25418_",
  "_25419_",
  "_25420_",
  "_25421_",
  "_25422_",
  "_25423_",
  "_25424_",
  "_25427_",
  "_25428_",
  "_25430_",
  "_25431_",
  "_25432_",
  "_25433_",
  "_25434_",
  "_25435_",
  "_25436_",
  "_25437_",
  "_25438_",
  "_25439_",
  "_25440_",
  "_25441_",
  "_25442_",
  "_25443_",
  "_25444_",
  "_25445_",
  "_25447_",
  "_25448_",
  "_25449_",
  "_25450_",
  "_25451_",
  "_25452_",
  "_25453_",
  "_25454_",
  "_25455_",
  "_25456_",
  "_25457_",
  "_25458_",
  "_25459_",
  "_25460_",
  "_25461_",
  "_25462_",
  "_25463_",
  "_25464_",
  "_25465_",
  "_25466_",
  "_25467_",
  "_25468_",
  "_25469_",
  "_25470_",
  "_25472_",
  "_25474_",
  "_25475_",
  "_25476_",
  "_25477_",
  "_25478_",
  "_25479_",
  "_25480_",
  "_25481_",
  "_25482_",
  "_25484_",
  "_25485_",
  "_25486_",
  "_25487_",
  "_25488_",
  "_25489_",
  "_25490_",
  "_25491_",
  "_25492_",
  "_25493_",
  "_25495_",
  "_25496_",
  "_25497_",
  "_25498_",
  "_25499_",
  "_25500_",
  "_25501_",
  "_25502_",
  "_25503_",
  "_25504_",
  "_25505_",
  "_25506_",
  "_25507_",
  "_25508_",
  "_25509_",
  "_25511_",
  "_25512_",
  "_25513_",
  "_25514_",
  "_25515_",
  "_25516_",
  "_25517_",
  "_25518_",
  "_25519_",
  "_25520_",
  "_25521_",
  "_25522_",
  "_25523_",
  "_25524_",
  "_25525_",
  "_25526_",
  "_25528_",
  "_25529_",
  "_25530_",
  "_25531_",
  "_25532_",
  "_25533_",
  "_25534_",
  "_25535_",
  "_25536_",
  "_25537_",
  "_25538_",
  "_25539_",
  "_25540_",
  "_25541_",
  "_25542_",
  "_25544_",
  "_25545_",
  "_25546_",
  "_25547_",
  "_25548_",
  "_25549_",
  "_25550_",
  "_25551_",
  "_25552_",
  "_25553_",
  "_25554_",
  "_25555_",
  "_25556_",
  "_25557_",
  "_25558_",
  "_25559_",
  "_25560_",
  "_25561_",
  "_25562_",
  "_25563_",
  "_25564_",
  "_25565_",
  "_25566_",
  "_25567_",
  "_25568_",
  "_25569_",
  "_25570_",
  "_25571_",
  "_25572_",
  "_25573_",
  "_25574_",
  "_25575_",
  "_25576_",
  "_25577_",
  "_25578_",
  "_25579_",
  "_25580_",
  "_25581_",
  "_25582_",
  "_25584_",
  "_25585_",
  "_25586_",
  "_25587_",
  "_25588_",
  "_25589_",
  "_25590_",
  "_25591_",
  "_25592_",
  "_25593_",
  "_25594_",
  "_25595_",
  "_25596_",
  "_25597_",
  "_25598_",
  "_25599_",
  "_25600_",
  "_25601_",
  "_25602_",
  "_25603_",
  "_25604_",
  "_25606_",
  "_25607_",
  "_25608_",
  "_25609_",
  "_25610_",
  "_25611_",
  "_25612_",
  "_25613_",
  "_25614_",
  "_25615_",
  "_25616_",
  "_25617_",
  "_25618_",
  "_25619_",
  "_25623_",
  "_25624_",
  "_25626_",
  "_25627_",
  "_25628_",
  "_25629_",
  "_25630_",
  "_25631_",
  "_25632_",
  "_25633_",
  "_25634_",
  "_25635_",
  "_25636_",
  "_25637_",
  "_25638_",
  "_25639_",
  "_25640_",
  "_25641_",
  "_25643_",
  "_25644_",
  "_25645_",
  "_25646_",
  "_25647_",
  "_25648_",
  "_25649_",
  "_25650_",
  "_25651_",
  "_25652_",
  "_25653_",
  "_25654_",
  "_25655_",
  "_25656_",
  "_25657_",
  "_25658_",
  "_25659_",
  "_25660_",
  "_25661_",
  "_25662_",
  "_25663_",
  "_25664_",
  "_25665_",
  "_25666_",
  "_25667_",
  "_25668_",
  "_25669_",
  "_25670_",
  "_25671_",
  "_25672_",
  "_25673_",
  "_25674_",
  "_25675_",
  "_25676_",
  "_25677_",
  "_25678_",
  "_25679_",
  "_25680_",
  "_25681_",
  "_25682_",
  "_25684_",
  "_25685_",
  "_25686_",
  "_25687_",
  "_25688_",
  "_25689_",
  "_25690_",
  "_25691_",
  "_25692_",
  "_25693_",
  "_25694_",
  "_25695_",
  "_25696_",
  "_25697_",
  "_25698_",
  "_25699_",
  "_25700_",
  "_25701_",
  "_25702_",
  "_25703_",
  "_25704_",
  "_25705_",
  "_25706_",
  "_25707_",
  "_25708_",
  "_25709_",
  "_25710_",
  "_25711_",
  "_25712_",
  "_25713_",
  "_25714_",
  "_25715_",
  "_25716_",
  "_25717_",
  "_25718_",
  "_25719_",
  "_25733_",
  "_25734_",
  "_25737_",
  "_25741_",
  "_25749_",
  "_25750_",
  "_25756_",
  "_25757_",
  "_25759_",
  "_25760_",
  "_25765_",
  "_25769_",
  "_25770_",
  "_25771_",
  "_25772_",
  "_25774_",
  "_25777_",
  "_25790_",
  "_25791_",
  "_25794_",
  "_25796_",
  "_25797_",
  "_25812_",
  "_25813_",
  "_25829_",
  "_25830_",
  "_25834_",
  "_25835_",
  "_25836_",
  "_25837_",
  "_25849_",
  "_25857_",
  "_25858_",
  "_25867_",
  "_25875_",
  "_25876_",
  "_25877_",
  "_25884_",
  "_25891_",
  "_25892_",
  "_25896_",
  "_25897_",
  "_25901_",
  "_25909_",
  "_25911_",
  "_25912_",
  "_25913_",
  "_25915_",
  "_25916_",
  "_25918_",
  "_25921_",
  "_25922_",
  "_25923_",
  "_25924_",
  "_25926_",
  "_25927_",
  "_25928_",
  "_25929_",
  "_25930_",
  "_25933_",
  "_25935_",
  "_25936_",
  "_25937_",
  "_26013_",
  "_26015_",
  "_26019_",
  "_26020_",
  "_26021_",
  "_26022_",
  "_26023_",
  "_26024_",
  "_26025_",
  "_26028_",
  "_26031_",
  "_26032_",
  "_26033_",
  "_26034_",
  "_26035_",
  "_26036_",
  "_26038_",
  "_26039_",
  "_26041_",
  "_26042_",
  "_26043_",
  "_26044_",
  "_26047_",
  "_26049_",
  "_26050_",
  "_26051_",
  "_26052_",
  "_26053_",
  "_26054_",
  "_26072_",
  "_26075_",
  "_26076_",
  "_26081_",
  "_26090_",
  "_26091_",
  "_26102_",
  "_26104_",
  "_26110_",
  "_26111_",
  "_26115_",
  "_26116_",
  "_26118_",
  "_26119_",
  "_26120_",
  "_26128_",
  "_26129_",
  "_26144_",
  "_26146_",
  "_26147_",
  "_26151_",
  "_26159_",
  "_26160_",
  "_26175_",
  "_26190_",
  "_26191_",
  "_26192_",
  "_26196_",
  "_26197_",
  "_26198_",
  "_26199_",
  "_26200_",
  "_26205_",
  "_26206_",
  "_26207_",
  "_26208_",
  "_26209_",
  "_26210_",
  "_26212_",
  "_26213_",
  "_26214_",
  "_26215_",
  "_26218_",
  "_26220_",
  "_26221_",
  "_26222_",
  "_26223_",
  "_26224_",
  "_26225_",
  "_26226_",
  "_26227_",
  "_26229_",
  "_26230_",
  "_26231_",
  "_26232_",
  "_26233_",
  "_26234_",
  "_26235_",
  "_26236_",
  "_26237_",
  "_26238_",
  "_26239_",
  "_26240_",
  "_26241_",
  "_26242_",
  "_26243_",
  "_26244_",
  "_26245_",
  "_26257_",
  "_26258_",
  "_26259_",
  "_26260_",
  "_26262_",
  "_26263_",
  "_26267_",
  "_26275_",
  "_26276_",
  "_26291_",
  "_26293_",
  "_26294_",
  "_26298_",
  "_26306_",
  "_26307_",
  "_26308_",
  "_26349_",
  "_26350_",
  "_26354_",
  "_26355_",
  "_26358_",
  "_26359_",
  "_26361_",
  "_26362_",
  "_26363_",
  "_26371_",
  "_26372_",
  "_26373_",
  "_26374_",
  "_26375_",
  "_26376_",
  "_26377_",
  "_26378_",
  "_26379_",
  "_26380_",
  "_26381_",
  "_26382_",
  "_26383_",
  "_26384_",
  "_26385_",
  "_26386_",
  "_26387_",
  "_26388_",
  "_26389_",
  "_26390_",
  "_26391_",
  "_26392_",
  "_26393_",
  "_26394_",
  "_26395_",
  "_26396_",
  "_26397_",
  "_26398_",
  "_26399_",
  "_26400_",
  "_26401_",
  "_26404_",
  "_26405_",
  "_26406_",
  "_26407_",
  "_26408_",
  "_26409_",
  "_26410_",
  "_26411_",
  "_26418_",
  "_26425_",
  "_26426_",
  "_26429_",
  "_26430_",
  "_26434_",
  "_26441_",
  "_26442_",
  "_26443_",
  "_26454_",
  "_26461_",
  "_26462_",
  "_26465_",
  "_26466_",
  "_26469_",
  "_26470_",
  "_26471_",
  "_26476_",
  "_26477_",
  "_26478_",
  "_26479_",
  "_26480_",
  "_26482_",
  "_26483_",
  "_26484_",
  "_26486_",
  "_26487_",
  "_26488_",
  "_26489_",
  "_26490_",
  "_26493_",
  "_26494_",
  "_26495_",
  "_26496_",
  "_26497_",
  "_26498_",
  "_26499_",
  "_26500_",
  "_26501_",
  "_26503_",
  "_26504_",
  "_26505_",
  "_26506_",
  "_26508_",
  "_26509_",
  "_26511_",
  "_26512_",
  "_26513_",
  "_26514_",
  "_26515_",
  "_26516_",
  "_26517_",
  "_26518_",
  "_26519_",
  "_26520_",
  "_26521_",
  "_26522_",
  "_26524_",
  "_26525_",
  "_26526_",
  "_26527_",
  "_26528_",
  "_26529_",
  "_26530_",
  "_26533_",
  "_26536_",
  "_26537_",
  "_26540_",
  "_26543_",
  "_26544_",
  "_26545_",
  "_26547_",
  "_26548_",
  "_26551_",
  "_26552_",
  "_26555_",
  "_26558_",
  "_26559_",
  "_26560_",
  "_26561_",
  "_26565_",
  "_26568_",
  "_26569_",
  "_26572_",
  "_26575_",
  "_26576_",
  "_26577_",
  "_26580_",
  "_26581_",
  "_26584_",
  "_26585_",
  "_26588_",
  "_26591_",
  "_26592_",
  "_26593_",
  "_26594_",
  "_26595_",
  "_26597_",
  "_26598_",
  "_26600_",
  "_26601_",
  "_26603_",
  "_26605_",
  "_26606_",
  "_26607_",
  "_26608_",
  "_26609_",
  "_26611_",
  "_26612_",
  "_26613_",
  "_26614_",
  "_26615_",
  "_26616_",
  "_26617_",
  "_26618_",
  "_26622_",
  "_26625_",
  "_26626_",
  "_26630_",
  "_26634_",
  "_26635_",
  "_26638_",
  "_26641_",
  "_26642_",
  "_26645_",
  "_26648_",
  "_26649_",
  "_26650_",
  "_26654_",
  "_26657_",
  "_26658_",
  "_26663_",
  "_26667_",
  "_26668_",
  "_26672_",
  "_26675_",
  "_26676_",
  "_26680_",
  "_26684_",
  "_26685_",
  "_26686_",
  "_26687_",
  "_26688_",
  "_26689_",
  "_26690_",
  "_26691_",
  "_26692_",
  "_26693_",
  "_26694_",
  "_26695_",
  "_26696_",
  "_26697_",
  "_26698_",
  "_26699_",
  "_26700_",
  "_26701_",
  "_26702_",
  "_26703_",
  "_26704_",
  "_26705_",
  "_26706_",
  "_26707_",
  "_26708_",
  "_26709_",
  "_26710_",
  "_26711_",
  "_26712_",
  "_26713_",
  "_26714_",
  "_26716_",
  "_26717_",
  "_26718_",
  "_26719_",
  "_26720_",
  "_26721_",
  "_26723_",
  "_26754_",
  "_26755_",
  "_26772_",
  "_26773_",
  "_26777_",
  "_26786_",
  "_26787_",
  "_26788_",
  "_26789_",
  "_26790_",
  "_26792_",
  "_26793_",
  "_26794_",
  "_26795_",
  "_26796_",
  "_26797_",
  "_26798_",
  "_26799_",
  "_26800_",
  "_26801_",
  "_26802_",
  "_26803_",
  "_26804_",
  "_26805_",
  "_26806_",
  "_26808_",
  "_26809_",
  "_26813_",
  "_26820_",
  "_26821_",
  "_26838_",
  "_26839_",
  "_26840_",
  "_26841_",
  "_26842_",
  "_26843_",
  "_26844_",
  "_26845_",
  "_26846_",
  "_26847_",
  "_26848_",
  "_26849_",
  "_26850_",
  "_26851_",
  "_26852_",
  "_26853_",
  "_26854_",
  "_26855_",
  "_26856_",
  "_26857_",
  "_26858_",
  "_26859_",
  "_26861_",
  "_26862_",
  "_26864_",
  "_26865_",
  "_26869_",
  "_26876_",
  "_26877_",
  "_26893_",
  "_26894_",
  "_26895_",
  "_26897_",
  "_26898_",
  "_26902_",
  "_26909_",
  "_26910_",
  "_26928_",
  "_26931_",
  "_26932_",
  "_26933_",
  "_26934_",
  "_26935_",
  "_26936_",
  "_26937_",
  "_26938_",
  "_26939_",
  "_26940_",
  "_26941_",
  "_26942_",
  "_26943_",
  "_26944_",
  "_26945_",
  "_26946_",
  "_26947_",
  "_26948_",
  "_26949_",
  "_26950_",
  "_26951_",
  "_26952_",
  "_26953_",
  "_26954_",
  "_26955_",
  "_26956_",
  "_26957_",
  "_26959_",
  "_26960_",
  "_26964_",
  "_26972_",
  "_26973_",
  "_26989_",
  "_26990_",
  "_26991_",
  "_26992_",
  "_26993_",
  "_26994_",
  "_26996_",
  "_26997_",
  "_26998_",
  "_26999_",
  "_27000_",
  "_27001_",
  "_27002_",
  "_27003_",
  "_27004_",
  "_27005_",
  "_27006_",
  "_27007_",
  "_27008_",
  "_27009_",
  "_27010_",
  "_27011_",
  "_27012_",
  "_27013_",
  "_27014_",
  "_27015_",
  "_27017_",
  "_27018_",
  "_27019_",
  "_27020_",
  "_27021_",
  "_27022_",
  "_27023_",
  "_27024_",
  "_27025_",
  "_27026_",
  "_27027_",
  "_27028_",
  "_27029_",
  "_27031_",
  "_27032_",
  "_27033_",
  "_27034_",
  "_27035_",
  "_27036_",
  "_27037_",
  "_27038_",
  "_27039_",
  "_27040_",
  "_27041_",
  "_27043_",
  "_27044_",
  "_27045_",
  "_27046_",
  "_27047_",
  "_27048_",
  "_27049_",
  "_27050_",
  "_27051_",
  "_27052_",
  "_27053_",
  "_27054_",
  "_27055_",
  "_27056_",
  "_27057_",
  "_27058_",
  "_27059_",
  "_27060_",
  "_27061_",
  "_27062_",
  "_27063_",
  "_27064_",
  "_27065_",
  "_27066_",
  "_27067_",
  "_27068_",
  "_27069_",
  "_27070_",
  "_27071_",
  "_27072_",
  "_27073_",
  "_27074_",
  "_27075_",
  "_27076_",
  "_27077_",
  "_27078_",
  "_27079_",
  "_27080_",
  "_27081_",
  "_27082_",
  "_27083_",
  "_27084_",
  "_27086_",
  "_27087_",
  "_27088_",
  "_27089_",
  "_27090_",
  "_27091_",
  "_27092_",
  "_27093_",
  "_27094_",
  "_27095_",
  "_27096_",
  "_27097_",
  "_27098_",
  "_27099_",
  "_27100_",
  "_27101_",
  "_27102_",
  "_27103_",
  "_27104_",
  "_27105_",
  "_27106_",
  "_27107_",
  "_27108_",
  "_27109_",
  "_27110_",
  "_27111_",
  "_27112_",
  "_27113_",
  "_27114_",
  "_27115_",
  "_27116_",
  "_27117_",
  "_27118_",
  "_27119_",
  "_27120_",
  "_27121_",
  "_27122_",
  "_27124_",
  "_27125_",
  "_27126_",
  "_27127_",
  "_27128_",
  "_27129_",
  "_27130_",
  "_27131_",
  "_27132_",
  "_27133_",
  "_27134_",
  "_27135_",
  "_27136_",
  "_27137_",
  "_27138_",
  "_27139_",
  "_27140_",
  "_27141_",
  "_27142_",
  "_27143_",
  "_27144_",
  "_27145_",
  "_27146_",
  "_27147_",
  "_27148_",
  "_27149_",
  "_27150_",
  "_27151_",
  "_27152_",
  "_27153_",
  "_27154_",
  "_27155_",
  "_27156_",
  "_27158_",
  "_27159_",
  "_27160_",
  "_27161_",
  "_27162_",
  "_27163_",
  "_27164_",
  "_27165_",
  "_27166_",
  "_27167_",
  "_27168_",
  "_27169_",
  "_27170_",
  "_27171_",
  "_27172_",
  "_27173_",
  "_27174_",
  "_27175_",
  "_27176_",
  "_27177_",
  "_27178_",
  "_27179_",
  "_27180_",
  "_27181_",
  "_27182_",
  "_27183_",
  "_27184_",
  "_27185_",
  "_27186_",
  "_27187_",
  "_27188_",
  "_27189_",
  "_27190_",
  "_27191_",
  "_27192_",
  "_27193_",
  "_27194_",
  "_27197_",
  "_27198_",
  "_27199_",
  "_27200_",
  "_27201_",
  "_27202_",
  "_27203_",
  "_27204_",
  "_27205_",
  "_27206_",
  "_27207_",
  "_27208_",
  "_27209_",
  "_27211_",
  "_27212_",
  "_27213_",
  "_27215_",
  "_27216_",
  "_27217_",
  "_27218_",
  "_27219_",
  "_27220_",
  "_27221_",
  "_27222_",
  "_27223_",
  "_27224_",
  "_27225_",
  "_27226_",
  "_27227_",
  "_27228_",
  "_27229_",
  "_27231_",
  "_27232_",
  "_27233_",
  "_27234_",
  "_27235_",
  "_27238_",
  "_27239_",
  "_27240_",
  "_27241_",
  "_27242_",
  "_27243_",
  "_27244_",
  "_27245_",
  "_27246_",
  "_27247_",
  "_27248_",
  "_27249_",
  "_27251_",
  "_27252_",
  "_27253_",
  "_27254_",
  "_27255_",
  "_27256_",
  "_27257_",
  "_27258_",
  "_27259_",
  "_27260_",
  "_27261_",
  "_27262_",
  "_27263_",
  "_27264_",
  "_27265_",
  "_27266_",
  "_27267_",
  "_27268_",
  "_27269_",
  "_27270_",
  "_27271_",
  "_27272_",
  "_27273_",
  "_27274_",
  "_27275_",
  "_27276_",
  "_27277_",
  "_27278_",
  "_27279_",
  "_27280_",
  "_27281_",
  "_27282_",
  "_27283_",
  "_27284_",
  "_27285_",
  "_27286_",
  "_27287_",
  "_27288_",
  "_27289_",
  "_27290_",
  "_27291_",
  "_27292_",
  "_27293_",
  "_27294_",
  "_27295_",
  "_27296_",
  "_27297_",
  "_27298_",
  "_27299_",
  "_27300_",
  "_27301_",
  "_27302_",
  "_27303_",
  "_27304_",
  "_27305_",
  "_27306_",
  "_27307_",
  "_27308_",
  "_27309_",
  "_27310_",
  "_27311_",
  "_27312_",
  "_27313_",
  "_27314_",
  "_27315_",
  "_27316_",
  "_27317_",
  "_27318_",
  "_27319_",
  "_27320_",
  "_27321_",
  "_27322_",
  "_27323_",
  "_27324_",
  "_30962_",
  "_30963_",
  "_30967_",
  "_30968_",
  "_30969_",
  "_30983_",
  "_30984_",
  "_30985_",
  "_30987_",
  "_30988_",
  "_30990_",
  "_30991_",
  "_30994_",
  "_30995_",
  "_30997_",
  "_30998_",
  "_31000_",
  "_31001_",
  "_31005_",
  "_31006_",
  "_31008_",
  "_31009_",
  "_31031_",
  "_31032_",
  "_31033_",
  "_31034_",
  "_31035_",
  "_31036_",
  "_31037_",
  "_31038_",
  "_31039_",
  "_31040_",
  "_31041_",
  "_31042_",
  "_31043_",
  "_31044_",
  "_31045_",
  "_31046_",
  "place2801",
  "place2985",
  "place2986",
  "place2987",
  "place3027",
  "place3028",
  "place3048",
  "place3049",
  "place3050",
  "place3052",
  "place3053",
  "place3054",
  "place3055",
  "place3056",
  "place3057",
  "place3058",
  "place3235",
  "place3241",
]
reason = "the ECO adds the load-data flops as new clock sinks, gives the changed counter registers the names of the patched netlist, and removes the gates of the old counter and read cones that nothing reads"

# ECO targets from the patch's size (specification, First functional ECO)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 4100

[[goal]]
figure = "nets_rerouted"
max = 6800

# A counter that wraps again must fail the counter run
[[fault]]
patch = "tests/faults/eco1_partition_counter_wraps.patch"
fails = "bench"
