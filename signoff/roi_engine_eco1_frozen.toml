# Written by scripts/eco_report.py from build/eco1/final/preroute.rpt and build/eco1/patch/frozen_except.txt and build/eco1/final/clock_cells.txt; do not edit.

[frozen]
except = [
  "_39685_",
  "_39723_",
  "_39724_",
  "_39725_",
  "_39730_",
  "_39731_",
  "_39732_",
  "_39733_",
  "_39746_",
  "_39749_",
  "_39750_",
  "_39751_",
  "_39752_",
  "_39761_",
  "_39762_",
  "_39774_",
  "_39775_",
  "_39776_",
  "_41558_",
  "_41559_",
  "_41560_",
  "_41565_",
  "_41567_",
  "_41568_",
  "_41569_",
  "_41573_",
  "_41574_",
  "_41575_",
  "_41577_",
  "_41578_",
  "_41610_",
  "_41611_",
  "_41612_",
  "_41619_",
  "_41620_",
  "_41621_",
  "_41622_",
  "_41624_",
  "_41625_",
  "_41626_",
  "_41629_",
  "_41630_",
  "_41699_",
  "_41700_",
  "_41701_",
  "_41702_",
  "_41703_",
  "_41812_",
  "_55139_",
  "_55144_",
  "_55146_",
  "_55147_",
  "_55148_",
  "_55149_",
  "_55150_",
  "_55153_",
  "_55154_",
  "_55155_",
  "_55156_",
  "_55157_",
  "_55158_",
  "_55159_",
  "_55160_",
  "_55161_",
  "_55162_",
  "_55163_",
  "_55164_",
  "_55166_",
  "_55167_",
  "_55168_",
  "_55169_",
  "_55170_",
  "_55171_",
  "_55172_",
  "_55173_",
  "_55174_",
  "_55175_",
  "_55176_",
  "_55177_",
  "_55178_",
  "_55179_",
  "_55180_",
  "_55181_",
  "_55182_",
  "_55185_",
  "_55186_",
  "_55187_",
  "_55188_",
  "_55190_",
  "_55191_",
  "_55192_",
  "_55193_",
  "_55194_",
  "_55195_",
  "_55196_",
  "_55197_",
  "_55198_",
  "_55199_",
  "_55200_",
  "_55201_",
  "_55202_",
  "_55203_",
  "_55204_",
  "_55205_",
  "_55206_",
  "_55207_",
  "_55208_",
  "_55209_",
  "_55210_",
  "_55211_",
  "_55213_",
  "_55214_",
  "_55215_",
  "_55216_",
  "_55217_",
  "_55218_",
  "_55219_",
  "_55220_",
  "_55221_",
  "_55222_",
  "_55223_",
  "_55224_",
  "_55225_",
  "_55226_",
  "_55227_",
  "_55228_",
  "_55229_",
  "_55547_",
  "_55548_",
  "_55549_",
  "_55550_",
  "_55551_",
  "_55552_",
  "_55553_",
  "_55554_",
  "_55555_",
  "_55556_",
  "_55557_",
  "_55558_",
  "_55559_",
  "_55560_",
  "_55561_",
  "_55562_",
  "_55563_",
  "_55564_",
  "_55565_",
  "_55566_",
  "_55567_",
  "_55568_",
  "_55879_",
  "_55880_",
  "_55892_",
  "_55893_",
  "_55898_",
  "_55899_",
  "_55902_",
  "_55903_",
  "_55905_",
  "_55906_",
  "_55909_",
  "_55910_",
  "_55911_",
  "_55913_",
  "_55915_",
  "_55916_",
  "_55917_",
  "_55918_",
  "_55919_",
  "_55920_",
  "_55921_",
  "_55923_",
  "_55924_",
  "_55926_",
  "_55927_",
  "_55928_",
  "_55930_",
  "_55931_",
  "_55932_",
  "_55935_",
  "_55936_",
  "_55937_",
  "_55938_",
  "_55939_",
  "_55940_",
  "_55941_",
  "_55942_",
  "_55943_",
  "_55944_",
  "_55946_",
  "_55948_",
  "_55949_",
  "_55950_",
  "_55951_",
  "_55952_",
  "_55953_",
  "_55954_",
  "_55955_",
  "_55956_",
  "_55957_",
  "_55958_",
  "_55959_",
  "_55966_",
  "_55967_",
  "_55978_",
  "_55979_",
  "_55980_",
  "_55981_",
  "_55982_",
  "_55983_",
  "_55984_",
  "_55985_",
  "_55986_",
  "_55987_",
  "_55988_",
  "_55989_",
  "_55990_",
  "_55991_",
  "_55992_",
  "_55993_",
  "_55994_",
  "_56022_",
  "_56252_",
  "_56253_",
  "_56254_",
  "_56255_",
  "_56256_",
  "_56257_",
  "_56258_",
  "_56259_",
  "_56260_",
  "_56261_",
  "_56262_",
  "_56263_",
  "_56264_",
  "_56265_",
  "_56266_",
  "_56267_",
  "_56268_",
  "_56269_",
  "_56270_",
  "_56271_",
  "_56272_",
  "_56273_",
  "_56274_",
  "_56301_",
  "_58489_",
  "_58492_",
  "_58493_",
  "_58499_",
  "_58500_",
  "_58501_",
  "_58506_",
  "_58508_",
  "_58509_",
  "_58513_",
  "_58514_",
  "_58515_",
  "_58519_",
  "_58521_",
  "_58522_",
  "_58526_",
  "_58527_",
  "_58528_",
  "_58532_",
  "_58533_",
  "_58534_",
  "_58538_",
  "_58539_",
  "_58540_",
  "_58545_",
  "_58546_",
  "_58547_",
  "_58551_",
  "_58552_",
  "_58553_",
  "_59505_",
  "_59506_",
  "_59507_",
  "_59508_",
  "_59509_",
  "_59510_",
  "_59511_",
  "_59512_",
  "_59513_",
  "_59515_",
  "_59516_",
  "_59517_",
  "_59518_",
  "_59519_",
  "_59520_",
  "_59521_",
  "_59522_",
  "_59523_",
  "_59524_",
  "_59525_",
  "_59526_",
  "_59527_",
  "_59528_",
  "_59529_",
  "_59530_",
  "_59531_",
  "_59827_",
  "_59828_",
  "_59829_",
  "_59830_",
  "_60903_",
  "_60904_",
  "_60905_",
  "_60907_",
  "_60908_",
  "_60910_",
  "_60911_",
  "_60913_",
  "_60914_",
  "_60916_",
  "_60917_",
  "_60919_",
  "_60920_",
  "_60922_",
  "_60923_",
  "_60924_",
  "_60926_",
  "_60927_",
  "_60928_",
  "_60929_",
  "_60931_",
  "_60932_",
  "_60934_",
  "_60935_",
  "_60937_",
  "_60938_",
  "_60940_",
  "_60941_",
  "_60943_",
  "_60944_",
  "_60946_",
  "_60947_",
  "_60949_",
  "_60950_",
  "_60951_",
  "_60952_",
  "_60953_",
  "_60954_",
  "_60957_",
  "_60958_",
  "_60960_",
  "_60961_",
  "_60965_",
  "_60966_",
  "_60969_",
  "_60970_",
  "_60972_",
  "_60973_",
  "_60977_",
  "_60978_",
  "_60980_",
  "_60981_",
  "_60984_",
  "_60985_",
  "_60986_",
  "_60987_",
  "_60990_",
  "_60991_",
  "_60992_",
  "_60994_",
  "_60995_",
  "_60999_",
  "_61000_",
  "_61003_",
  "_61004_",
  "_61006_",
  "_61007_",
  "_61011_",
  "_61012_",
  "_61015_",
  "_61016_",
  "_61018_",
  "_61019_",
  "_61678_",
  "_61679_",
  "_61680_",
  "_61682_",
  "_61683_",
  "_61684_",
  "_61685_",
  "_61686_",
  "_61687_",
  "_61688_",
  "_61689_",
  "_61690_",
  "_61691_",
  "_61692_",
  "_61693_",
  "_61694_",
  "_61695_",
  "_61696_",
  "_61721_",
  "_61725_",
  "_61726_",
  "_61727_",
  "_61728_",
  "_61729_",
  "_61731_",
  "_61733_",
  "_61734_",
  "_61735_",
  "_61736_",
  "_61737_",
  "_61738_",
  "_61739_",
  "_61740_",
  "_61741_",
  "_61742_",
  "_61743_",
  "_61744_",
  "_61745_",
  "_61746_",
  "_61747_",
  "_61748_",
  "_61749_",
  "_61750_",
  "_61751_",
  "_61752_",
  "_61753_",
  "_61754_",
  "_61755_",
  "_61756_",
  "_61757_",
  "_61759_",
  "_61760_",
  "_61761_",
  "_61762_",
  "_61763_",
  "_61764_",
  "_61765_",
  "_61766_",
  "_61767_",
  "_61768_",
  "_61769_",
  "_61770_",
  "_61771_",
  "_61772_",
  "_61773_",
  "_61774_",
  "_61775_",
  "_61776_",
  "_61777_",
  "_61778_",
  "_61779_",
  "_61780_",
  "_61781_",
  "_61782_",
  "_61783_",
  "_61784_",
  "_61785_",
  "_61786_",
  "_61787_",
  "_61788_",
  "_61789_",
  "_61790_",
  "_61791_",
  "_61792_",
  "_61793_",
  "_61794_",
  "_61795_",
  "_61796_",
  "_61797_",
  "_61798_",
  "_61799_",
  "_61800_",
  "_61801_",
  "_61802_",
  "_61803_",
  "_61818_",
  "_61820_",
  "_61821_",
  "_61822_",
  "_61823_",
  "_61824_",
  "_61825_",
  "_61826_",
  "_61827_",
  "_61828_",
  "_61829_",
  "_61830_",
  "_61831_",
  "_61832_",
  "_61833_",
  "_61834_",
  "_61835_",
  "_61836_",
  "_61837_",
  "_61838_",
  "_61864_",
  "_61865_",
  "_61866_",
  "_61870_",
  "_61871_",
  "_61873_",
  "_61874_",
  "_61875_",
  "_61879_",
  "_61880_",
  "_61882_",
  "_61883_",
  "_61886_",
  "_61887_",
  "_61889_",
  "_61890_",
  "_61891_",
  "_61894_",
  "_61896_",
  "_61897_",
  "_61898_",
  "_61900_",
  "_61901_",
  "_61903_",
  "_61904_",
  "_61905_",
  "_61906_",
  "_61907_",
  "_61908_",
  "_61909_",
  "_61910_",
  "_61911_",
  "_61912_",
  "_61913_",
  "_61914_",
  "_61915_",
  "_61916_",
  "_61917_",
  "_61918_",
  "_61919_",
  "_61920_",
  "_61921_",
  "_61922_",
  "_61923_",
  "_61924_",
  "_61925_",
  "_61926_",
  "_61927_",
  "_61928_",
  "_61929_",
  "_61930_",
  "_61931_",
  "_61932_",
  "_61933_",
  "_61934_",
  "_61935_",
  "_61936_",
  "_61937_",
  "_61938_",
  "_61939_",
  "_62391_",
  "_62394_",
  "_62395_",
  "_62399_",
  "_62400_",
  "_62401_",
  "_62402_",
  "_62406_",
  "_62407_",
  "_62408_",
  "_62412_",
  "_62413_",
  "_62414_",
  "_62418_",
  "_62419_",
  "_62420_",
  "_62424_",
  "_62425_",
  "_62426_",
  "_62430_",
  "_62431_",
  "_62432_",
  "_62436_",
  "_62437_",
  "_62438_",
  "_62442_",
  "_62443_",
  "_62444_",
  "_62448_",
  "_62449_",
  "_62450_",
  "_62451_",
  "_62452_",
  "_62454_",
  "_62455_",
  "_62456_",
  "_62457_",
  "_62458_",
  "_62459_",
  "_62460_",
  "_62461_",
  "_62462_",
  "_62463_",
  "_62464_",
  "_62465_",
  "_62466_",
  "_62467_",
  "_62468_",
  "_62469_",
  "_62470_",
  "_62471_",
  "_62542_",
  "_62543_",
  "_62545_",
  "_62546_",
  "_65919_",
  "_65923_",
  "_65924_",
  "_65925_",
  "_65934_",
  "_65938_",
  "_65939_",
  "_65940_",
  "_65941_",
  "_65954_",
  "_65955_",
  "_65956_",
  "_65957_",
  "_65964_",
  "_65967_",
  "_65968_",
  "_65969_",
  "_65970_",
  "_65971_",
  "_65972_",
  "_66882_",
  "_66883_",
  "_66884_",
  "_66885_",
  "_66997_",
  "_66998_",
  "_67000_",
  "_67001_",
  "_67002_",
  "_67005_",
  "_67006_",
  "_67007_",
  "_67009_",
  "_67010_",
  "_67011_",
  "_67013_",
  "_67015_",
  "_67017_",
  "_67019_",
  "_67021_",
  "_67354_",
  "_67355_",
  "_67356_",
  "_67357_",
  "_67358_",
  "_67359_",
  "_67360_",
  "_67361_",
  "_67365_",
  "_67366_",
  "_67375_",
  "_67376_",
  "_67381_",
  "_67382_",
  "_67383_",
  "_67384_",
  "_67385_",
  "_67386_",
  "_67428_",
  "_67429_",
  "_67493_",
  "_67494_",
  "_67495_",
  "_67496_",
  "_67500_",
  "_67501_",
  "_67502_",
  "_67503_",
  "_67507_",
  "_67508_",
  "_67509_",
  "_67510_",
  "_67511_",
  "_67512_",
  "_67513_",
  "_67514_",
  "_67515_",
  "_67516_",
  "_67517_",
  "_67518_",
  "_67519_",
  "_67520_",
  "_67521_",
  "_67522_",
  "_67523_",
  "_67524_",
  "_67525_",
  "_67526_",
  "_67565_",
  "_67566_",
  "_67575_",
  "_67576_",
  "_67577_",
  "_67606_",
  "_67609_",
  "_67612_",
  "_67613_",
  "_67616_",
  "_67617_",
  "_67713_",
  "_67714_",
  "_67715_",
  "_67757_",
  "_67758_",
  "_67759_",
  "_67760_",
  "_67761_",
  "_67762_",
  "_67763_",
  "_67764_",
  "_67765_",
  "_67778_",
  "_67779_",
  "_67786_",
  "_67807_",
  "_67808_",
  "_67809_",
  "_67810_",
  "_67811_",
  "fanout16580",
  "fanout20086",
  "fanout20087",
  "fanout20089",
  "fanout20283",
  "rebuffer10994",
  "rebuffer12559",
  "rebuffer13268",
  "rebuffer13315",
  "rebuffer13320",
  "rebuffer16127",
  "rebuffer17767",
  "rebuffer17768",
  "rebuffer17839",
  "rebuffer19253",
  "rebuffer19254",
  "rebuffer19419",
  "rebuffer19420",
  "rebuffer19421",
  "rebuffer19422",
  "rebuffer9531",
  "rebuffer9541",
  "rebuffer9867",
  "rebuffer9868",
  "rebuffer9930",
  "rebuffer9933",
  "rebuffer9935",
  "rebuffer9983",
  "rebuffer9984",
  "rebuffer9985",
  "u_hit_sorter.wait_addr\\[0\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[10\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[11\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[12\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[13\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[14\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[15\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[16\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[17\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[18\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[19\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[1\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[20\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[21\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[22\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[23\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[24\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[25\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[26\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[27\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[28\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[29\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[2\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[30\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[31\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[32\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[33\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[34\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[35\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[36\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[37\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[38\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[39\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[3\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[40\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[41\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[42\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[43\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[44\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[45\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[46\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[47\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[48\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[49\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[4\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[50\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[51\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[52\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[53\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[54\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[55\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[56\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[57\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[58\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[59\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[5\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[6\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[7\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[8\\]$_DFFE_PP_",
  "u_hit_sorter.wait_addr\\[9\\]$_DFFE_PP_",
  "u_hit_sorter.wait_bank\\[0\\]$_DFFE_PP_",
  "u_hit_sorter.wait_bank\\[1\\]$_DFFE_PP_",
  "u_hit_sorter.wait_bank\\[2\\]$_DFFE_PP_",
  "u_hit_sorter.wait_bank\\[3\\]$_DFFE_PP_",
  "u_hit_sorter.wait_bank\\[4\\]$_DFFE_PP_",
  "u_hit_sorter.wait_bank\\[5\\]$_DFFE_PP_",
  "u_hit_sorter.wait_crc_ok\\[0\\]$_DFFE_PP_",
  "u_hit_sorter.wait_crc_ok\\[1\\]$_DFFE_PP_",
  "u_hit_sorter.wait_crc_ok\\[2\\]$_DFFE_PP_",
  "u_hit_sorter.wait_crc_ok\\[3\\]$_DFFE_PP_",
  "u_hit_sorter.wait_crc_ok\\[4\\]$_DFFE_PP_",
  "u_hit_sorter.wait_crc_ok\\[5\\]$_DFFE_PP_",
  "u_hit_sorter.wait_lane\\[0\\]$_DFFE_PP_",
  "u_hit_sorter.wait_lane\\[10\\]$_DFFE_PP_",
  "u_hit_sorter.wait_lane\\[11\\]$_DFFE_PP_",
  "u_hit_sorter.wait_lane\\[1\\]$_DFFE_PP_",
  "u_hit_sorter.wait_lane\\[2\\]$_DFFE_PP_",
  "u_hit_sorter.wait_lane\\[3\\]$_DFFE_PP_",
  "u_hit_sorter.wait_lane\\[4\\]$_DFFE_PP_",
  "u_hit_sorter.wait_lane\\[5\\]$_DFFE_PP_",
  "u_hit_sorter.wait_lane\\[6\\]$_DFFE_PP_",
  "u_hit_sorter.wait_lane\\[7\\]$_DFFE_PP_",
  "u_hit_sorter.wait_lane\\[8\\]$_DFFE_PP_",
  "u_hit_sorter.wait_lane\\[9\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[0\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[10\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[11\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[12\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[13\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[14\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[15\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[16\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[17\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[18\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[19\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[1\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[20\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[21\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[22\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[23\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[24\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[25\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[26\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[27\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[28\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[29\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[2\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[30\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[31\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[32\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[33\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[34\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[35\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[36\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[37\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[38\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[39\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[3\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[40\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[41\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[42\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[43\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[44\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[45\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[46\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[47\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[48\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[49\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[4\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[50\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[51\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[52\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[53\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[54\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[55\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[56\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[57\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[58\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[59\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[5\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[6\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[7\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[8\\]$_DFFE_PP_",
  "u_hit_sorter.wait_length\\[9\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[0\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[10\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[11\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[12\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[13\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[14\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[15\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[16\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[17\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[1\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[2\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[3\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[4\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[5\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[6\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[7\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[8\\]$_DFFE_PP_",
  "u_hit_sorter.wait_sensor\\[9\\]$_DFFE_PP_",
  "u_hit_sorter.wait_truncated\\[0\\]$_DFFE_PP_",
  "u_hit_sorter.wait_truncated\\[1\\]$_DFFE_PP_",
  "u_hit_sorter.wait_truncated\\[2\\]$_DFFE_PP_",
  "u_hit_sorter.wait_truncated\\[3\\]$_DFFE_PP_",
  "u_hit_sorter.wait_truncated\\[4\\]$_DFFE_PP_",
  "u_hit_sorter.wait_truncated\\[5\\]$_DFFE_PP_",
  "u_hit_sorter.wait_valid\\[0\\]$_SDFF_PP0_",
  "u_hit_sorter.wait_valid\\[1\\]$_SDFF_PP0_",
  "u_hit_sorter.wait_valid\\[2\\]$_SDFF_PP0_",
  "u_hit_sorter.wait_valid\\[3\\]$_SDFF_PP0_",
  "u_hit_sorter.wait_valid\\[4\\]$_SDFF_PP0_",
  "u_hit_sorter.wait_valid\\[5\\]$_SDFF_PP0_",
  "eco1_clock_3523",
  "eco1_clock_3525",
  "eco1_clock_3527",
  "eco1_clock_3529",
  "eco1_clock_3531",
  "eco1_clock_3533",
  "eco1_clock_3535",
  "eco1_clock_3537",
  "eco1_clock_3539",
  "eco1_clock_3541",
  "eco1_clock_3543",
  "eco1_clock_3545",
  "eco1_clock_3547",
  "eco1_clock_3549",
  "eco1_clock_3551",
  "eco1_clock_3553",
  "eco1_clock_3555",
  "eco1_clock_3557",
  "eco1_clock_3559",
  "eco1_clock_3561",
  "eco1_clock_3563",
  "eco1_clock_3565",
  "eco1_clock_graft_1",
  "eco1_clock_graft_2",
  "eco1_clock_graft_3",
]
reason = "cells of the old logic that the functional patch removed, the new scan flops, and the new leaf and graft buffers that clock them, hung where their flops arrive within the release tree's insertion range"

[[goal]]
figure = "cells_added"
max = 2172

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3848
