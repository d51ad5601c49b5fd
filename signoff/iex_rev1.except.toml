# Written by scripts/eco/frozen_except.py from the revision 1 ECO's lists of removed cells
# and new registers. The cones of the changed registers were replaced, so their old gates
# and the repair buffers on them were left without loads and removed. Nothing else may
# leave or move.
[frozen]
except = [
  "_070799_",
  "_070800_",
  "_070801_",
  "_070807_",
  "_070808_",
  "_070809_",
  "_070810_",
  "_070811_",
  "_070812_",
  "_070813_",
  "_070814_",
  "_070815_",
  "_070816_",
  "_070817_",
  "_070818_",
  "_070819_",
  "_070820_",
  "_070821_",
  "_070822_",
  "_070823_",
  "_070824_",
  "_070825_",
  "_070826_",
  "_070827_",
  "_070828_",
  "_070829_",
  "_070830_",
  "_070831_",
  "_070832_",
  "_070833_",
  "_070834_",
  "_070835_",
  "_070836_",
  "_070837_",
  "_070838_",
  "_070839_",
  "_070840_",
  "_070841_",
  "_070842_",
  "_070843_",
  "_070992_",
  "_071040_",
  "_071042_",
  "_071048_",
  "_071052_",
  "_071060_",
  "_071069_",
  "_071071_",
  "_071080_",
  "_071081_",
  "_071082_",
  "_071458_",
  "_071460_",
  "_071461_",
  "_071462_",
  "_071463_",
  "_071465_",
  "_071467_",
  "_071475_",
  "_071476_",
  "_071477_",
  "_071478_",
  "_071479_",
  "_071480_",
  "_071481_",
  "_071482_",
  "_071483_",
  "_071484_",
  "_071807_",
  "_071808_",
  "_071809_",
  "_071810_",
  "_071811_",
  "_071812_",
  "_071813_",
  "_071814_",
  "_071815_",
  "_071816_",
  "_071817_",
  "_071818_",
  "_071819_",
  "_071820_",
  "_071821_",
  "_071822_",
  "_071823_",
  "_071824_",
  "_071825_",
  "_071826_",
  "_071827_",
  "_071828_",
  "_071829_",
  "_071830_",
  "_071831_",
  "_071832_",
  "_071833_",
  "_071834_",
  "_071835_",
  "_071836_",
  "_071837_",
  "_071838_",
  "_071839_",
  "_071880_",
  "_071881_",
  "_071882_",
  "_071883_",
  "_071884_",
  "_071885_",
  "_071886_",
  "_071887_",
  "_071888_",
  "_071889_",
  "_071890_",
  "_071891_",
  "_071892_",
  "_071893_",
  "_071894_",
  "_071895_",
  "_071896_",
  "_071897_",
  "_071898_",
  "_071899_",
  "_071900_",
  "_071901_",
  "_071902_",
  "_071903_",
  "_071904_",
  "_071905_",
  "_071906_",
  "_071907_",
  "_071908_",
  "_071909_",
  "_071910_",
  "_071911_",
  "_071912_",
  "_071913_",
  "_071914_",
  "_071915_",
  "_071916_",
  "_071917_",
  "_071918_",
  "_071919_",
  "_071920_",
  "_071921_",
  "_071922_",
  "_071923_",
  "_071924_",
  "_071925_",
  "_071926_",
  "_071927_",
  "_071928_",
  "_071929_",
  "_071930_",
  "_071931_",
  "_071932_",
  "_071933_",
  "_071934_",
  "_071935_",
  "_071936_",
  "_071937_",
  "_071938_",
  "_071939_",
  "_071940_",
  "_071941_",
  "_071942_",
  "_071943_",
  "_071944_",
  "_071945_",
  "_071946_",
  "_071947_",
  "_071948_",
  "_071949_",
  "_071950_",
  "_071951_",
  "_071952_",
  "_071953_",
  "_071954_",
  "_071955_",
  "_071956_",
  "_071957_",
  "_071958_",
  "_071959_",
  "_072054_",
  "_072055_",
  "_072056_",
  "_072057_",
  "_072058_",
  "_072059_",
  "_079875_",
  "_079876_",
  "_079877_",
  "_079878_",
  "_080305_",
  "_080306_",
  "_080307_",
  "_080308_",
  "_080309_",
  "_080310_",
  "_080311_",
  "_080312_",
  "_080313_",
  "_080314_",
  "_080315_",
  "_080316_",
  "_080317_",
  "_080318_",
  "_080319_",
  "_080320_",
  "_080321_",
  "_080322_",
  "_080323_",
  "_080324_",
  "_080325_",
  "_080326_",
  "_080327_",
  "_080328_",
  "_080329_",
  "_080330_",
  "_080331_",
  "_080332_",
  "_080333_",
  "_080334_",
  "_080335_",
  "_080336_",
  "_080337_",
  "_080338_",
  "_080339_",
  "_080340_",
  "_080342_",
  "_080343_",
  "_080344_",
  "_080345_",
  "_080346_",
  "_080347_",
  "_080348_",
  "_080349_",
  "_080350_",
  "_080351_",
  "_080352_",
  "_080353_",
  "_080354_",
  "_080355_",
  "_080356_",
  "_080357_",
  "_080358_",
  "_080359_",
  "_080360_",
  "_080361_",
  "_080362_",
  "_080363_",
  "_080364_",
  "_080365_",
  "_080366_",
  "_080367_",
  "_080368_",
  "_080369_",
  "_080371_",
  "_080372_",
  "_080373_",
  "_080374_",
  "_080375_",
  "_080376_",
  "_080377_",
  "_080378_",
  "_080379_",
  "_080380_",
  "_080381_",
  "_080382_",
  "_080383_",
  "_080384_",
  "_080385_",
  "_080386_",
  "_080387_",
  "_080388_",
  "_080389_",
  "_080390_",
  "_080391_",
  "_080392_",
  "_080393_",
  "_080394_",
  "_080395_",
  "_080396_",
  "_080397_",
  "_080398_",
  "_080399_",
  "_080400_",
  "_080401_",
  "_080402_",
  "_080403_",
  "_080404_",
  "_080405_",
  "_080406_",
  "_080407_",
  "_080408_",
  "_080409_",
  "_080410_",
  "_080411_",
  "_080412_",
  "_080413_",
  "_080414_",
  "_080415_",
  "_080416_",
  "_080417_",
  "_080418_",
  "_080419_",
  "_080420_",
  "_080421_",
  "_080422_",
  "_080423_",
  "_080424_",
  "_080425_",
  "_080426_",
  "_080427_",
  "_080428_",
  "_080429_",
  "_080430_",
  "_080431_",
  "_080432_",
  "_080433_",
  "_080434_",
  "_080435_",
  "_080436_",
  "_080437_",
  "_080438_",
  "_080439_",
  "_080440_",
  "_080441_",
  "_080442_",
  "_080443_",
  "_080444_",
  "_080445_",
  "_080446_",
  "_080447_",
  "_080448_",
  "_080449_",
  "_080450_",
  "_080451_",
  "_080452_",
  "_080453_",
  "_080454_",
  "_080455_",
  "_080456_",
  "_080457_",
  "_080458_",
  "_080459_",
  "_080460_",
  "_080461_",
  "_080462_",
  "_080463_",
  "_080464_",
  "_080465_",
  "_080466_",
  "_080467_",
  "_080468_",
  "_080469_",
  "_080470_",
  "_080471_",
  "_080472_",
  "_080473_",
  "_080474_",
  "_080475_",
  "_080476_",
  "_080477_",
  "_080478_",
  "_080479_",
  "_080480_",
  "_080481_",
  "_080482_",
  "_080483_",
  "_080484_",
  "_080485_",
  "_080486_",
  "_080487_",
  "_080488_",
  "_080489_",
  "_080490_",
  "_080491_",
  "_080492_",
  "_080493_",
  "_080494_",
  "_080495_",
  "_080496_",
  "_080497_",
  "_080498_",
  "_080499_",
  "_080500_",
  "_080501_",
  "_080502_",
  "_080503_",
  "_080504_",
  "_080505_",
  "_080506_",
  "_080507_",
  "_080508_",
  "_080509_",
  "_080510_",
  "_080511_",
  "_080512_",
  "_080515_",
  "_080516_",
  "_080517_",
  "_080518_",
  "_080519_",
  "_080520_",
  "_080521_",
  "_080522_",
  "_080523_",
  "_080524_",
  "_080525_",
  "_080526_",
  "_080527_",
  "_080528_",
  "_080529_",
  "_080530_",
  "_080531_",
  "_080532_",
  "_080533_",
  "_080534_",
  "_080535_",
  "_080536_",
  "_080537_",
  "_080538_",
  "_080539_",
  "_080540_",
  "_080541_",
  "_080542_",
  "_080543_",
  "_080544_",
  "_080545_",
  "_080546_",
  "_080547_",
  "_080548_",
  "_080549_",
  "_080550_",
  "_080551_",
  "_080552_",
  "_080553_",
  "_080554_",
  "_080555_",
  "_080556_",
  "_080557_",
  "_080558_",
  "_080559_",
  "_080560_",
  "_080561_",
  "_080562_",
  "_080563_",
  "_080564_",
  "_080565_",
  "_080566_",
  "_080567_",
  "_080568_",
  "_080569_",
  "_080570_",
  "_080571_",
  "_080572_",
  "_080573_",
  "_080574_",
  "_080575_",
  "_080576_",
  "_080577_",
  "_080578_",
  "_080579_",
  "_080580_",
  "_080581_",
  "_080582_",
  "_080583_",
  "_080584_",
  "_080585_",
  "_080586_",
  "_080587_",
  "_080588_",
  "_080589_",
  "_080590_",
  "_080591_",
  "_080592_",
  "_080593_",
  "_080594_",
  "_080595_",
  "_080596_",
  "_080597_",
  "_080598_",
  "_080599_",
  "_080600_",
  "_080601_",
  "_080602_",
  "_080603_",
  "_080604_",
  "_080605_",
  "_080606_",
  "_080607_",
  "_080608_",
  "_080609_",
  "_080610_",
  "_080611_",
  "_080612_",
  "_080613_",
  "_080614_",
  "_080615_",
  "_080616_",
  "_080617_",
  "_080618_",
  "_080619_",
  "_080620_",
  "_080621_",
  "_080622_",
  "_080623_",
  "_080624_",
  "_080625_",
  "_080626_",
  "_080627_",
  "_080628_",
  "_080629_",
  "_080630_",
  "_080631_",
  "_080632_",
  "_080633_",
  "_080634_",
  "_080635_",
  "_080636_",
  "_080637_",
  "_080638_",
  "_080639_",
  "_080640_",
  "_080641_",
  "_080642_",
  "_080643_",
  "_080644_",
  "_080645_",
  "_080646_",
  "_080647_",
  "_080648_",
  "_080649_",
  "_080650_",
  "_080651_",
  "_080652_",
  "_080653_",
  "_080654_",
  "_080655_",
  "_080656_",
  "_080657_",
  "_080658_",
  "_080659_",
  "_080660_",
  "_080661_",
  "_080662_",
  "_080663_",
  "_080664_",
  "_080665_",
  "_080666_",
  "_080667_",
  "_080668_",
  "_080669_",
  "_080670_",
  "_080671_",
  "_080672_",
  "_080673_",
  "_080674_",
  "_080675_",
  "_080676_",
  "_080677_",
  "_080678_",
  "_080679_",
  "_080680_",
  "_080681_",
  "_080682_",
  "_080683_",
  "_080684_",
  "_080685_",
  "_080686_",
  "_080687_",
  "_080688_",
  "_080689_",
  "_080690_",
  "_080691_",
  "_080692_",
  "_080693_",
  "_080694_",
  "_080695_",
  "_080696_",
  "_080697_",
  "_080698_",
  "_080699_",
  "_080700_",
  "_080701_",
  "_080702_",
  "_080703_",
  "_080706_",
  "_080707_",
  "_080708_",
  "_080709_",
  "_080710_",
  "_080711_",
  "_080712_",
  "_080713_",
  "_080714_",
  "_080715_",
  "_080716_",
  "_080717_",
  "_080718_",
  "_080719_",
  "_080720_",
  "_080721_",
  "_080722_",
  "_080723_",
  "_080724_",
  "_080725_",
  "_080726_",
  "_080727_",
  "_080728_",
  "_080729_",
  "_080730_",
  "_080731_",
  "_080732_",
  "_080733_",
  "_080734_",
  "_080735_",
  "_080736_",
  "_080737_",
  "_080738_",
  "_080739_",
  "_080740_",
  "_080741_",
  "_080742_",
  "_080743_",
  "_080744_",
  "_080745_",
  "_080746_",
  "_080747_",
  "_080748_",
  "_080749_",
  "_080750_",
  "_080751_",
  "_080752_",
  "_080753_",
  "_080754_",
  "_080755_",
  "_080756_",
  "_080757_",
  "_080758_",
  "_080759_",
  "_080760_",
  "_080761_",
  "_080762_",
  "_080763_",
  "_080764_",
  "_080765_",
  "_080766_",
  "_080767_",
  "_080768_",
  "_080769_",
  "_080770_",
  "_080771_",
  "_080772_",
  "_080773_",
  "_080774_",
  "_080775_",
  "_080776_",
  "_080777_",
  "_080778_",
  "_080779_",
  "_080780_",
  "_080781_",
  "_080782_",
  "_080783_",
  "_080784_",
  "_080785_",
  "_080786_",
  "_080787_",
  "_080788_",
  "_080789_",
  "_080791_",
  "_080792_",
  "_080793_",
  "_080794_",
  "_080795_",
  "_080796_",
  "_080797_",
  "_080798_",
  "_080799_",
  "_080800_",
  "_080801_",
  "_080802_",
  "_080803_",
  "_080804_",
  "_080805_",
  "_080806_",
  "_080807_",
  "_080808_",
  "_080809_",
  "_080810_",
  "_080811_",
  "_080812_",
  "_080813_",
  "_080814_",
  "_080815_",
  "_080816_",
  "_080817_",
  "_080818_",
  "_080819_",
  "_080820_",
  "_080821_",
  "_080822_",
  "_080823_",
  "_080824_",
  "_080825_",
  "_080826_",
  "_080827_",
  "_080828_",
  "_080829_",
  "_080830_",
  "_080831_",
  "_080832_",
  "_080833_",
  "_080834_",
  "_080835_",
  "_080836_",
  "_080837_",
  "_080838_",
  "_080839_",
  "_080840_",
  "_080841_",
  "_080842_",
  "_080843_",
  "_080844_",
  "_080845_",
  "_080846_",
  "_080847_",
  "_080848_",
  "_080849_",
  "_080850_",
  "_080851_",
  "_080852_",
  "_080853_",
  "_080854_",
  "_080855_",
  "_080856_",
  "_080857_",
  "_080858_",
  "_080859_",
  "_080860_",
  "_080861_",
  "_080862_",
  "_080863_",
  "_080864_",
  "_080865_",
  "_080866_",
  "_080867_",
  "_080868_",
  "_080869_",
  "_080870_",
  "_080871_",
  "_080872_",
  "_080873_",
  "_080874_",
  "_080875_",
  "_080876_",
  "_080877_",
  "_080878_",
  "_080879_",
  "_080880_",
  "_080881_",
  "_080882_",
  "_080883_",
  "_080884_",
  "_080885_",
  "_080886_",
  "_080887_",
  "_080888_",
  "_080889_",
  "_080892_",
  "_080893_",
  "_080894_",
  "_080895_",
  "_080896_",
  "_080897_",
  "_080898_",
  "_080899_",
  "_080900_",
  "_080901_",
  "_080902_",
  "_080903_",
  "_080904_",
  "_080905_",
  "_080906_",
  "_080907_",
  "_080908_",
  "_080909_",
  "_080910_",
  "_080911_",
  "_080912_",
  "_080913_",
  "_080914_",
  "_080915_",
  "_080916_",
  "_080917_",
  "_080918_",
  "_080919_",
  "_080920_",
  "_080921_",
  "_080922_",
  "_080923_",
  "_080924_",
  "_080925_",
  "_080926_",
  "_080927_",
  "_080928_",
  "_080929_",
  "_080930_",
  "_080931_",
  "_080932_",
  "_080933_",
  "_080934_",
  "_080935_",
  "_080936_",
  "_080937_",
  "_080938_",
  "_080939_",
  "_080940_",
  "_080941_",
  "_080942_",
  "_080943_",
  "_080944_",
  "_080945_",
  "_080946_",
  "_080947_",
  "_080948_",
  "_080949_",
  "_080950_",
  "_080951_",
  "_080952_",
  "_080953_",
  "_080954_",
  "_080955_",
  "_080956_",
  "_080957_",
  "_080958_",
  "_080959_",
  "_080960_",
  "_080961_",
  "_080962_",
  "_080963_",
  "_080964_",
  "_080965_",
  "_080966_",
  "_080967_",
  "_080968_",
  "_080969_",
  "_080970_",
  "_080971_",
  "_080972_",
  "_080973_",
  "_080974_",
  "_080975_",
  "_080976_",
  "_080977_",
  "_080978_",
  "_080979_",
  "_080980_",
  "_080981_",
  "_080982_",
  "_080983_",
  "_080984_",
  "_080985_",
  "_080986_",
  "_080989_",
  "_080990_",
  "_080991_",
  "_080992_",
  "_080993_",
  "_080994_",
  "_080995_",
  "_080996_",
  "_080997_",
  "_080998_",
  "_080999_",
  "_081000_",
  "_081001_",
  "_081002_",
  "_081003_",
  "_081004_",
  "_081005_",
  "_081006_",
  "_081007_",
  "_081008_",
  "_081009_",
  "_081010_",
  "_081011_",
  "_081012_",
  "_081013_",
  "_081014_",
  "_081015_",
  "_081016_",
  "_081017_",
  "_081018_",
  "_081019_",
  "_081020_",
  "_081021_",
  "_081022_",
  "_081023_",
  "_081024_",
  "_081025_",
  "_081026_",
  "_081027_",
  "_081028_",
  "_081029_",
  "_081030_",
  "_081031_",
  "_081032_",
  "_081033_",
  "_081034_",
  "_081035_",
  "_081036_",
  "_081037_",
  "_081038_",
  "_081039_",
  "_081040_",
  "_081041_",
  "_081042_",
  "_081043_",
  "_081044_",
  "_081045_",
  "_081046_",
  "_081047_",
  "_081048_",
  "_081049_",
  "_081050_",
  "_081051_",
  "_081052_",
  "_081053_",
  "_081054_",
  "_081055_",
  "_081056_",
  "_081057_",
  "_081058_",
  "_081059_",
  "_081060_",
  "_081061_",
  "_081062_",
  "_081063_",
  "_081064_",
  "_081065_",
  "_081066_",
  "_081067_",
  "_081068_",
  "_081069_",
  "_081070_",
  "_081071_",
  "_081072_",
  "_081073_",
  "_081074_",
  "_081075_",
  "_081076_",
  "_081077_",
  "_081078_",
  "_081079_",
  "_081080_",
  "_081081_",
  "_081082_",
  "_081083_",
  "_081084_",
  "_081085_",
  "_081087_",
  "_081088_",
  "_081089_",
  "_081090_",
  "_081091_",
  "_081092_",
  "_081095_",
  "_081096_",
  "_081097_",
  "_081098_",
  "_081099_",
  "_081100_",
  "_081101_",
  "_081102_",
  "_081103_",
  "_081104_",
  "_081105_",
  "_081106_",
  "_081107_",
  "_081108_",
  "_081109_",
  "_081110_",
  "_081111_",
  "_081112_",
  "_081113_",
  "_081114_",
  "_081115_",
  "_081116_",
  "_081117_",
  "_081118_",
  "_081119_",
  "_081120_",
  "_081121_",
  "_081122_",
  "_081123_",
  "_081124_",
  "_081125_",
  "_081126_",
  "_081127_",
  "_081128_",
  "_081129_",
  "_081130_",
  "_081131_",
  "_081132_",
  "_081133_",
  "_081134_",
  "_081135_",
  "_081136_",
  "_081137_",
  "_081138_",
  "_081139_",
  "_081140_",
  "_081141_",
  "_081143_",
  "_081144_",
  "_081145_",
  "_081146_",
  "_081147_",
  "_081148_",
  "_081149_",
  "_081150_",
  "_081151_",
  "_081152_",
  "_081153_",
  "_081154_",
  "_081155_",
  "_081156_",
  "_081157_",
  "_081158_",
  "_081159_",
  "_081160_",
  "_081161_",
  "_081162_",
  "_081163_",
  "_081164_",
  "_081165_",
  "_081166_",
  "_081167_",
  "_081168_",
  "_081169_",
  "_081170_",
  "_081171_",
  "_081172_",
  "_081173_",
  "_081174_",
  "_081175_",
  "_081176_",
  "_081177_",
  "_081178_",
  "_081179_",
  "_081180_",
  "_081181_",
  "_081182_",
  "_081183_",
  "_081184_",
  "_081185_",
  "_081186_",
  "_081187_",
  "_081188_",
  "_081189_",
  "_081190_",
  "_081191_",
  "_081192_",
  "_081195_",
  "_081196_",
  "_081197_",
  "_081198_",
  "_081199_",
  "_081200_",
  "_081201_",
  "_081202_",
  "_081203_",
  "_081204_",
  "_081205_",
  "_081206_",
  "_081207_",
  "_081208_",
  "_081209_",
  "_081210_",
  "_081211_",
  "_081212_",
  "_081213_",
  "_081214_",
  "_081215_",
  "_081216_",
  "_081217_",
  "_081218_",
  "_081219_",
  "_081220_",
  "_081221_",
  "_081222_",
  "_081223_",
  "_081224_",
  "_081225_",
  "_081226_",
  "_081227_",
  "_081228_",
  "_081229_",
  "_081230_",
  "_081231_",
  "_081232_",
  "_081233_",
  "_081234_",
  "_081235_",
  "_081236_",
  "_081237_",
  "_081238_",
  "_081239_",
  "_081240_",
  "_081241_",
  "_081242_",
  "_081243_",
  "_081244_",
  "_081245_",
  "_081246_",
  "_081247_",
  "_081248_",
  "_081249_",
  "_081250_",
  "_081251_",
  "_081252_",
  "_081253_",
  "_081254_",
  "_081255_",
  "_081256_",
  "_081257_",
  "_081258_",
  "_081259_",
  "_081260_",
  "_081261_",
  "_081262_",
  "_081263_",
  "_081264_",
  "_081265_",
  "_081266_",
  "_081267_",
  "_081268_",
  "_081269_",
  "_081270_",
  "_081271_",
  "_081272_",
  "_081273_",
  "_081274_",
  "_081275_",
  "_081276_",
  "_081277_",
  "_081278_",
  "_081279_",
  "_081280_",
  "_081281_",
  "_081282_",
  "_081283_",
  "_081284_",
  "_081285_",
  "_081286_",
  "_081287_",
  "_081288_",
  "_081289_",
  "_081290_",
  "_081291_",
  "_081292_",
  "_081294_",
  "_081295_",
  "_081296_",
  "_081297_",
  "_081298_",
  "_081299_",
  "_081300_",
  "_081301_",
  "_081302_",
  "_081303_",
  "_081304_",
  "_081305_",
  "_081306_",
  "_081307_",
  "_081308_",
  "_081309_",
  "_081310_",
  "_081311_",
  "_081312_",
  "_081313_",
  "_081314_",
  "_081315_",
  "_081316_",
  "_081317_",
  "_081318_",
  "_081319_",
  "_081320_",
  "_081321_",
  "_081322_",
  "_081323_",
  "_081324_",
  "_081325_",
  "_081326_",
  "_081327_",
  "_081328_",
  "_081329_",
  "_081330_",
  "_081331_",
  "_081332_",
  "_081333_",
  "_081334_",
  "_081335_",
  "_081336_",
  "_081337_",
  "_081338_",
  "_081339_",
  "_081340_",
  "_081341_",
  "_081342_",
  "_081343_",
  "_081344_",
  "_081345_",
  "_081346_",
  "_081347_",
  "_081348_",
  "_081349_",
  "_081350_",
  "_081351_",
  "_081352_",
  "_081353_",
  "_081354_",
  "_081355_",
  "_081356_",
  "_081357_",
  "_081358_",
  "_081359_",
  "_081360_",
  "_081361_",
  "_081362_",
  "_081363_",
  "_081364_",
  "_081365_",
  "_081366_",
  "_081367_",
  "_081368_",
  "_081369_",
  "_081370_",
  "_081371_",
  "_081372_",
  "_081373_",
  "_081374_",
  "_081375_",
  "_081376_",
  "_081377_",
  "_081378_",
  "_081379_",
  "_081380_",
  "_081381_",
  "_081382_",
  "_081383_",
  "_081384_",
  "_081385_",
  "_081386_",
  "_081387_",
  "_081388_",
  "_081389_",
  "_081390_",
  "_081391_",
  "_081392_",
  "_081394_",
  "_081395_",
  "_081396_",
  "_081397_",
  "_081398_",
  "_081399_",
  "_081400_",
  "_081401_",
  "_081402_",
  "_081403_",
  "_081404_",
  "_081405_",
  "_081406_",
  "_081407_",
  "_081408_",
  "_081409_",
  "_081410_",
  "_081411_",
  "_081412_",
  "_081413_",
  "_081414_",
  "_081415_",
  "_081416_",
  "_081417_",
  "_081418_",
  "_081419_",
  "_081420_",
  "_081421_",
  "_081422_",
  "_081423_",
  "_081424_",
  "_081425_",
  "_081426_",
  "_081427_",
  "_081428_",
  "_081429_",
  "_081430_",
  "_081431_",
  "_081432_",
  "_081433_",
  "_081434_",
  "_081435_",
  "_081436_",
  "_081437_",
  "_081438_",
  "_081439_",
  "_081440_",
  "_081441_",
  "_081442_",
  "_081443_",
  "_081444_",
  "_081445_",
  "_081446_",
  "_081447_",
  "_081448_",
  "_081449_",
  "_081450_",
  "_081451_",
  "_081452_",
  "_081453_",
  "_081454_",
  "_081455_",
  "_081456_",
  "_081457_",
  "_081458_",
  "_081459_",
  "_081460_",
  "_081461_",
  "_081462_",
  "_081463_",
  "_081464_",
  "_081465_",
  "_081466_",
  "_081467_",
  "_081468_",
  "_081469_",
  "_081470_",
  "_081471_",
  "_081472_",
  "_081473_",
  "_081474_",
  "_081475_",
  "_081476_",
  "_081477_",
  "_081478_",
  "_081479_",
  "_081480_",
  "_081481_",
  "_081482_",
  "_081483_",
  "_081484_",
  "_081485_",
  "_081486_",
  "_081487_",
  "_081488_",
  "_081489_",
  "_081490_",
  "_081491_",
  "_081492_",
  "_081493_",
  "_081494_",
  "_081495_",
  "_081497_",
  "_081498_",
  "_081499_",
  "_081500_",
  "_081501_",
  "_081502_",
  "_081503_",
  "_081504_",
  "_081505_",
  "_081506_",
  "_081507_",
  "_081508_",
  "_081509_",
  "_081510_",
  "_081511_",
  "_081512_",
  "_081513_",
  "_081514_",
  "_081515_",
  "_081516_",
  "_081517_",
  "_081518_",
  "_081519_",
  "_081520_",
  "_081521_",
  "_081522_",
  "_081523_",
  "_081524_",
  "_081525_",
  "_081526_",
  "_081527_",
  "_081528_",
  "_081529_",
  "_081530_",
  "_081531_",
  "_081532_",
  "_081533_",
  "_081534_",
  "_081535_",
  "_081536_",
  "_081537_",
  "_081538_",
  "_081539_",
  "_081540_",
  "_081541_",
  "_081542_",
  "_081543_",
  "_081544_",
  "_081545_",
  "_081546_",
  "_081547_",
  "_081548_",
  "_081549_",
  "_081550_",
  "_081551_",
  "_081552_",
  "_081553_",
  "_081554_",
  "_081555_",
  "_081556_",
  "_081557_",
  "_081558_",
  "_081559_",
  "_081560_",
  "_081561_",
  "_081562_",
  "_081563_",
  "_081564_",
  "_081565_",
  "_081566_",
  "_081567_",
  "_081568_",
  "_081569_",
  "_081570_",
  "_081571_",
  "_081572_",
  "_081573_",
  "_081574_",
  "_081575_",
  "_081576_",
  "_081577_",
  "_081578_",
  "_081579_",
  "_081580_",
  "_081581_",
  "_081582_",
  "_081583_",
  "_081584_",
  "_081585_",
  "_081586_",
  "_081587_",
  "_081588_",
  "_081589_",
  "_081590_",
  "_081591_",
  "_081592_",
  "_081593_",
  "_081596_",
  "_081597_",
  "_081598_",
  "_081599_",
  "_081600_",
  "_081601_",
  "_081602_",
  "_081603_",
  "_081604_",
  "_081605_",
  "_081606_",
  "_081607_",
  "_081608_",
  "_081609_",
  "_081610_",
  "_081611_",
  "_081612_",
  "_081613_",
  "_081614_",
  "_081615_",
  "_081616_",
  "_081617_",
  "_081618_",
  "_081619_",
  "_081620_",
  "_081621_",
  "_081622_",
  "_081623_",
  "_081624_",
  "_081625_",
  "_081626_",
  "_081627_",
  "_081628_",
  "_081629_",
  "_081630_",
  "_081631_",
  "_081632_",
  "_081633_",
  "_081634_",
  "_081635_",
  "_081636_",
  "_081637_",
  "_081638_",
  "_081639_",
  "_081640_",
  "_081641_",
  "_081642_",
  "_081643_",
  "_081644_",
  "_081645_",
  "_081646_",
  "_081647_",
  "_081648_",
  "_081649_",
  "_081650_",
  "_081651_",
  "_081652_",
  "_081653_",
  "_081654_",
  "_081655_",
  "_081656_",
  "_081657_",
  "_081658_",
  "_081659_",
  "_081660_",
  "_081661_",
  "_081662_",
  "_081663_",
  "_081664_",
  "_081665_",
  "_081666_",
  "_081667_",
  "_081668_",
  "_082385_",
  "_082386_",
  "_082387_",
  "_082388_",
  "_082389_",
  "_082390_",
  "_082391_",
  "_082392_",
  "_082393_",
  "_082394_",
  "_082395_",
  "_082396_",
  "_082397_",
  "_082398_",
  "_082399_",
  "_082400_",
  "_082401_",
  "_082402_",
  "_082403_",
  "_082404_",
  "_082405_",
  "_082406_",
  "_082407_",
  "_082408_",
  "_082409_",
  "_082410_",
  "_082411_",
  "_082412_",
  "_082413_",
  "_082414_",
  "_082415_",
  "_082416_",
  "_082417_",
  "_082418_",
  "_082419_",
  "_082420_",
  "_082421_",
  "_082422_",
  "_082423_",
  "_082424_",
  "_082425_",
  "_082426_",
  "_082427_",
  "_082428_",
  "_082429_",
  "_082430_",
  "_082431_",
  "_082432_",
  "_082433_",
  "_082434_",
  "_082435_",
  "_082436_",
  "_082437_",
  "_082438_",
  "_082439_",
  "_082440_",
  "_082441_",
  "_082442_",
  "_082443_",
  "_082444_",
  "_082445_",
  "_082446_",
  "_082447_",
  "_082448_",
  "_082449_",
  "_082450_",
  "_082451_",
  "_082452_",
  "_082453_",
  "_082454_",
  "_082455_",
  "_082456_",
  "_082457_",
  "_082458_",
  "_082459_",
  "_082460_",
  "_082461_",
  "_082462_",
  "_082463_",
  "_082464_",
  "_082465_",
  "_082466_",
  "_082467_",
  "_082468_",
  "_082469_",
  "_082470_",
  "_082471_",
  "_082517_",
  "_109814_",
  "_109815_",
  "_109816_",
  "_109952_",
  "_109953_",
  "_109954_",
  "_109955_",
  "_109957_",
  "_109958_",
  "_109959_",
  "_109960_",
  "_109961_",
  "_109962_",
  "_110155_",
  "_110156_",
  "_110157_",
  "_110158_",
  "_110159_",
  "_110160_",
  "_110161_",
  "_110162_",
  "_110163_",
  "_110164_",
  "_110165_",
  "_110166_",
  "_110167_",
  "_110168_",
  "_110169_",
  "_110170_",
  "_110171_",
  "_110172_",
  "_110173_",
  "_110174_",
  "_110175_",
  "_110176_",
  "_110177_",
  "_110178_",
  "_110179_",
  "_110180_",
  "_110181_",
  "_110182_",
  "_110183_",
  "_110184_",
  "_110185_",
  "_110186_",
  "_110187_",
  "_110188_",
  "_110189_",
  "_110190_",
  "_110191_",
  "_110192_",
  "_110193_",
  "_110194_",
  "_110195_",
  "_110196_",
  "_110197_",
  "_110198_",
  "_110199_",
  "_110200_",
  "_110201_",
  "_110213_",
  "_110214_",
  "_110216_",
  "_110217_",
  "_110218_",
  "_110219_",
  "_110220_",
  "_110221_",
  "_110222_",
  "_110223_",
  "_110224_",
  "_110225_",
  "_110226_",
  "_110227_",
  "_110228_",
  "_110229_",
  "_110230_",
  "_110231_",
  "_110232_",
  "_110233_",
  "_110234_",
  "_110235_",
  "_110236_",
  "_110237_",
  "_110238_",
  "_110239_",
  "_110240_",
  "_110241_",
  "_110242_",
  "_110243_",
  "_110244_",
  "_110245_",
  "_110246_",
  "_110247_",
  "_110248_",
  "_110249_",
  "_110250_",
  "_110251_",
  "_110252_",
  "_110253_",
  "_110254_",
  "_110255_",
  "_110256_",
  "_110257_",
  "_110258_",
  "_110259_",
  "_110260_",
  "_110261_",
  "_110262_",
  "_110263_",
  "_110264_",
  "_110265_",
  "_110266_",
  "_110267_",
  "_110268_",
  "_110269_",
  "_110270_",
  "_110271_",
  "_110272_",
  "_110273_",
  "_110274_",
  "_110275_",
  "_110276_",
  "_110277_",
  "_110278_",
  "_110279_",
  "_110280_",
  "_110281_",
  "_110282_",
  "_110283_",
  "_110284_",
  "_110285_",
  "_110286_",
  "_110287_",
  "_110288_",
  "_110289_",
  "_110290_",
  "_110291_",
  "_110292_",
  "_110293_",
  "_110294_",
  "_110295_",
  "_110296_",
  "_110297_",
  "_110298_",
  "_110299_",
  "_110300_",
  "_110301_",
  "_110302_",
  "_110303_",
  "_110304_",
  "_110305_",
  "_110306_",
  "_110307_",
  "_110308_",
  "_110309_",
  "_110310_",
  "_110311_",
  "_110312_",
  "_110313_",
  "_110314_",
  "_110315_",
  "_110316_",
  "_110317_",
  "_110318_",
  "_110319_",
  "_110320_",
  "_110321_",
  "_110322_",
  "_110323_",
  "_110324_",
  "_110325_",
  "_110326_",
  "_110327_",
  "_110328_",
  "_110329_",
  "_110330_",
  "_110331_",
  "_110332_",
  "_110333_",
  "_110334_",
  "_110335_",
  "_110336_",
  "_110337_",
  "_110338_",
  "_110339_",
  "_110340_",
  "_110341_",
  "_110342_",
  "_110343_",
  "_110344_",
  "_110345_",
  "_110346_",
  "_110347_",
  "_110348_",
  "_110349_",
  "_110350_",
  "_110351_",
  "_110352_",
  "_110353_",
  "_110354_",
  "_110355_",
  "_110356_",
  "_110357_",
  "_110358_",
  "_110359_",
  "_110360_",
  "_110361_",
  "_110362_",
  "_110363_",
  "_110364_",
  "_110365_",
  "_110366_",
  "_110367_",
  "_110368_",
  "_110369_",
  "_110370_",
  "_110371_",
  "_110372_",
  "_110373_",
  "_110374_",
  "_110375_",
  "_110376_",
  "_110377_",
  "_110378_",
  "_110379_",
  "_110380_",
  "_110381_",
  "_110382_",
  "_110383_",
  "_110384_",
  "_110385_",
  "_110386_",
  "_110387_",
  "_110388_",
  "_110389_",
  "_110390_",
  "_110391_",
  "_110392_",
  "_110393_",
  "_110394_",
  "_110395_",
  "_110396_",
  "_110397_",
  "_110398_",
  "_110399_",
  "_110400_",
  "_110401_",
  "_110402_",
  "_110403_",
  "_110404_",
  "_110405_",
  "_110406_",
  "_110407_",
  "_110408_",
  "_110409_",
  "_110410_",
  "_110411_",
  "_110412_",
  "_110413_",
  "_110414_",
  "_110415_",
  "_110416_",
  "_110417_",
  "_110418_",
  "_110419_",
  "_110420_",
  "_110421_",
  "_110422_",
  "_110423_",
  "_110424_",
  "_110425_",
  "_110426_",
  "_110427_",
  "_110428_",
  "_110429_",
  "_110430_",
  "_110431_",
  "_110432_",
  "_110433_",
  "_110434_",
  "_110435_",
  "_110436_",
  "_110437_",
  "_110438_",
  "_110439_",
  "_110440_",
  "_110441_",
  "_110442_",
  "_110443_",
  "_110444_",
  "_110445_",
  "_110446_",
  "_110447_",
  "_110448_",
  "_110449_",
  "_110450_",
  "_110451_",
  "_110452_",
  "_110453_",
  "_110454_",
  "_110455_",
  "_110456_",
  "_110457_",
  "_110458_",
  "_110459_",
  "_110460_",
  "_110461_",
  "_110462_",
  "_110463_",
  "_110464_",
  "_110465_",
  "_110466_",
  "_110467_",
  "_110468_",
  "_110469_",
  "_110470_",
  "_110471_",
  "_110472_",
  "_110473_",
  "_110474_",
  "_110475_",
  "_110476_",
  "_110477_",
  "_110478_",
  "_110479_",
  "_110480_",
  "_110481_",
  "_110482_",
  "_110483_",
  "_110484_",
  "_110485_",
  "_110486_",
  "_110487_",
  "_110488_",
  "_110489_",
  "_110490_",
  "_110491_",
  "_110492_",
  "_110493_",
  "_110494_",
  "_110495_",
  "_110496_",
  "_110497_",
  "_110498_",
  "_110499_",
  "_110500_",
  "_110501_",
  "_110502_",
  "_110503_",
  "_110504_",
  "_110505_",
  "_110506_",
  "_110507_",
  "_110508_",
  "_110509_",
  "_110510_",
  "_110511_",
  "_110512_",
  "_110513_",
  "_110514_",
  "_110515_",
  "_110516_",
  "_110517_",
  "_110518_",
  "_110519_",
  "_110520_",
  "_110521_",
  "_110522_",
  "_110523_",
  "_110524_",
  "_110525_",
  "_110526_",
  "_110527_",
  "_110528_",
  "_110529_",
  "_110530_",
  "_110531_",
  "_110532_",
  "_110533_",
  "_110534_",
  "_110535_",
  "_110536_",
  "_110537_",
  "_110538_",
  "_110539_",
  "_110540_",
  "_110541_",
  "_110542_",
  "_110543_",
  "_110544_",
  "_110545_",
  "_110546_",
  "_110547_",
  "_110548_",
  "_110549_",
  "_110550_",
  "_110551_",
  "_110552_",
  "_110553_",
  "_110554_",
  "_110555_",
  "_110556_",
  "_110557_",
  "_110558_",
  "_110559_",
  "_110560_",
  "_110561_",
  "_110562_",
  "_110563_",
  "_110564_",
  "_110565_",
  "_110566_",
  "_110567_",
  "_110568_",
  "_110569_",
  "_110570_",
  "_110571_",
  "_110572_",
  "_110573_",
  "_110574_",
  "_110575_",
  "_110576_",
  "_110577_",
  "_110578_",
  "_110579_",
  "_110580_",
  "_110581_",
  "_110582_",
  "_110583_",
  "_110584_",
  "_110585_",
  "_110586_",
  "_110587_",
  "_110588_",
  "_110589_",
  "_110590_",
  "_110591_",
  "_110592_",
  "_110593_",
  "_110594_",
  "_110595_",
  "_110596_",
  "_110597_",
  "_110598_",
  "_110599_",
  "_110600_",
  "_110601_",
  "_110602_",
  "_110603_",
  "_110604_",
  "_110605_",
  "_110606_",
  "_110607_",
  "_110608_",
  "_110609_",
  "_110610_",
  "_110611_",
  "_110612_",
  "_110613_",
  "_110614_",
  "_110615_",
  "_110616_",
  "_110617_",
  "_110618_",
  "_110619_",
  "_110620_",
  "_110621_",
  "_110622_",
  "_110623_",
  "_110624_",
  "_110625_",
  "_110626_",
  "_110627_",
  "_110628_",
  "_110629_",
  "_110630_",
  "_110631_",
  "_110632_",
  "_110633_",
  "_110634_",
  "_110635_",
  "_110636_",
  "_110637_",
  "_110638_",
  "_110639_",
  "_110640_",
  "_110641_",
  "_110642_",
  "_110643_",
  "_110644_",
  "_110645_",
  "_110646_",
  "_110647_",
  "_110648_",
  "_110649_",
  "_110650_",
  "_110651_",
  "_110652_",
  "_110653_",
  "_110654_",
  "_110655_",
  "_110656_",
  "_110657_",
  "_110658_",
  "_110659_",
  "_110660_",
  "_110661_",
  "_110662_",
  "_110663_",
  "_110664_",
  "_110665_",
  "_110666_",
  "_110667_",
  "_110668_",
  "_110669_",
  "_110670_",
  "_110671_",
  "_110672_",
  "_110673_",
  "_110674_",
  "_110675_",
  "_110676_",
  "_110677_",
  "_110678_",
  "_110679_",
  "_110680_",
  "_110681_",
  "_110682_",
  "_110683_",
  "_110684_",
  "_110685_",
  "_110686_",
  "_110687_",
  "_110688_",
  "_110689_",
  "_110690_",
  "_110691_",
  "_110692_",
  "_110693_",
  "_110694_",
  "_110695_",
  "_110696_",
  "_110697_",
  "_110698_",
  "_110699_",
  "_110700_",
  "_110701_",
  "_110702_",
  "_110703_",
  "_110704_",
  "_110705_",
  "_110706_",
  "_110707_",
  "_110708_",
  "_110709_",
  "_110710_",
  "_110711_",
  "_110712_",
  "_110713_",
  "_110714_",
  "_110715_",
  "_110716_",
  "_110717_",
  "_110718_",
  "_110719_",
  "_110720_",
  "_110721_",
  "_110722_",
  "_110723_",
  "_110724_",
  "_110725_",
  "_110726_",
  "_110727_",
  "_110728_",
  "_110729_",
  "_110730_",
  "_110731_",
  "_110732_",
  "_110733_",
  "_110734_",
  "_110735_",
  "_110736_",
  "_110737_",
  "_110738_",
  "_110739_",
  "_110740_",
  "_110741_",
  "_110742_",
  "_110743_",
  "_110744_",
  "_110745_",
  "_110746_",
  "_110747_",
  "_110748_",
  "_110749_",
  "_110750_",
  "_110751_",
  "_110752_",
  "_110753_",
  "_110754_",
  "_110755_",
  "_110756_",
  "_110757_",
  "_110758_",
  "_110759_",
  "_110760_",
  "_110761_",
  "_110762_",
  "_110763_",
  "_110764_",
  "_110765_",
  "_110766_",
  "_110767_",
  "_110768_",
  "_110769_",
  "_110770_",
  "_110771_",
  "_110772_",
  "_110773_",
  "_110774_",
  "_110775_",
  "_110776_",
  "_110777_",
  "_110778_",
  "_110779_",
  "_110780_",
  "_110781_",
  "_110782_",
  "_110783_",
  "_110784_",
  "_110785_",
  "_110786_",
  "_110787_",
  "_110788_",
  "_110789_",
  "_110790_",
  "_110791_",
  "_110792_",
  "_110793_",
  "_110794_",
  "_110795_",
  "_110796_",
  "_110797_",
  "_110798_",
  "_110799_",
  "_110800_",
  "_110801_",
  "_110802_",
  "_110803_",
  "_110804_",
  "_110805_",
  "_110806_",
  "_110807_",
  "_110808_",
  "_110809_",
  "_110810_",
  "_110811_",
  "_110812_",
  "_110813_",
  "_110814_",
  "_110815_",
  "_110816_",
  "_110817_",
  "_110818_",
  "_110819_",
  "_110820_",
  "_110821_",
  "_110822_",
  "_110823_",
  "_110824_",
  "_110825_",
  "_110826_",
  "_110827_",
  "_110828_",
  "_110829_",
  "_110830_",
  "_110831_",
  "_110832_",
  "_110833_",
  "_110834_",
  "_110835_",
  "_110836_",
  "_110842_",
  "_110843_",
  "_110844_",
  "_110845_",
  "_110846_",
  "_110847_",
  "_110848_",
  "_110849_",
  "_110850_",
  "_110851_",
  "_110852_",
  "_110853_",
  "_110854_",
  "_110855_",
  "_110856_",
  "_110857_",
  "_110858_",
  "_110859_",
  "_110860_",
  "_110861_",
  "_110862_",
  "_110863_",
  "_110864_",
  "_110865_",
  "_110866_",
  "_110867_",
  "_110868_",
  "_110869_",
  "_110870_",
  "_110871_",
  "_110872_",
  "_110873_",
  "_110874_",
  "_110875_",
  "_110876_",
  "_110877_",
  "_110878_",
  "_110879_",
  "_110880_",
  "_110881_",
  "_110882_",
  "_110883_",
  "_110884_",
  "_110885_",
  "_110886_",
  "_110887_",
  "_110888_",
  "_110889_",
  "_110890_",
  "_110891_",
  "_110892_",
  "_110893_",
  "_110894_",
  "_110895_",
  "_110896_",
  "_110897_",
  "_110898_",
  "_110899_",
  "_110900_",
  "_110901_",
  "_110902_",
  "_110903_",
  "_110904_",
  "_110905_",
  "_110906_",
  "_110907_",
  "_110908_",
  "_110909_",
  "_110910_",
  "_110911_",
  "_110912_",
  "_110913_",
  "_110914_",
  "_110915_",
  "_110916_",
  "_110917_",
  "_110918_",
  "_110919_",
  "_111031_",
  "_115100_",
  "_115119_",
  "_115124_",
  "_115125_",
  "_115126_",
  "_115127_",
  "_115128_",
  "_115129_",
  "_115218_",
  "_115219_",
  "_115220_",
  "_115221_",
  "_115222_",
  "_115223_",
  "_115224_",
  "_115225_",
  "_115226_",
  "_115227_",
  "_115228_",
  "_115229_",
  "_115230_",
  "_115231_",
  "_115232_",
  "_115233_",
  "_115234_",
  "_115235_",
  "_115236_",
  "_115237_",
  "_115238_",
  "_115239_",
  "_115240_",
  "_115241_",
  "_115242_",
  "_115243_",
  "_115244_",
  "_115245_",
  "_115246_",
  "_115247_",
  "_115248_",
  "_115249_",
  "_115250_",
  "_115251_",
  "_115252_",
  "_115253_",
  "_115254_",
  "_115255_",
  "_115256_",
  "_115257_",
  "_115258_",
  "_115259_",
  "_115260_",
  "_115261_",
  "_115262_",
  "_115263_",
  "_115264_",
  "_115265_",
  "_115266_",
  "_115267_",
  "_115268_",
  "_115269_",
  "_115270_",
  "_115271_",
  "_115272_",
  "_115273_",
  "_115274_",
  "_115275_",
  "_115276_",
  "_115277_",
  "_115278_",
  "_115279_",
  "_115280_",
  "_115281_",
  "_115282_",
  "_115283_",
  "_115284_",
  "_115285_",
  "_115286_",
  "_115287_",
  "_115288_",
  "_115289_",
  "_115290_",
  "_115291_",
  "_115292_",
  "_115293_",
  "_115294_",
  "_115295_",
  "_115296_",
  "_115297_",
  "_115298_",
  "_115299_",
  "_115300_",
  "_115301_",
  "_115302_",
  "_115303_",
  "_115304_",
  "_115305_",
  "_115306_",
  "_115307_",
  "_115308_",
  "_115309_",
  "_115310_",
  "_115311_",
  "_115312_",
  "_115313_",
  "_115314_",
  "_115315_",
  "_115316_",
  "_115317_",
  "_115318_",
  "_115319_",
  "_115320_",
  "_115321_",
  "_115322_",
  "_115323_",
  "_115324_",
  "_115325_",
  "_115326_",
  "_115327_",
  "_115328_",
  "_115329_",
  "_115330_",
  "_115331_",
  "_115332_",
  "_115333_",
  "_115334_",
  "_115335_",
  "_115336_",
  "_115337_",
  "_115338_",
  "_115339_",
  "_115340_",
  "_115341_",
  "_115342_",
  "_115343_",
  "_115344_",
  "_115345_",
  "_115346_",
  "_115347_",
  "_115348_",
  "_115349_",
  "_115350_",
  "_115351_",
  "_115352_",
  "_115353_",
  "_115354_",
  "_115355_",
  "_115356_",
  "_115357_",
  "_115358_",
  "_115359_",
  "_115360_",
  "_115361_",
  "_115362_",
  "_115363_",
  "_115364_",
  "_115365_",
  "_115366_",
  "_115367_",
  "_115368_",
  "_115369_",
  "_115370_",
  "_115371_",
  "_115372_",
  "_115373_",
  "_115374_",
  "_115375_",
  "_115376_",
  "_115377_",
  "_115378_",
  "_115379_",
  "_115380_",
  "_115381_",
  "_115382_",
  "_115383_",
  "_115384_",
  "_115385_",
  "_115386_",
  "_115387_",
  "_115388_",
  "_115389_",
  "_115390_",
  "_115391_",
  "_115392_",
  "_115393_",
  "_115394_",
  "_115395_",
  "_115396_",
  "_115397_",
  "_115398_",
  "_115399_",
  "_115400_",
  "_115401_",
  "_115402_",
  "_115403_",
  "_115404_",
  "_115405_",
  "_115406_",
  "_115407_",
  "_115408_",
  "_115409_",
  "_115410_",
  "_115411_",
  "_115412_",
  "_115413_",
  "_115414_",
  "_115415_",
  "_115416_",
  "_115417_",
  "_115418_",
  "_115419_",
  "_115420_",
  "_115421_",
  "_115422_",
  "_115423_",
  "_115424_",
  "_115425_",
  "_115426_",
  "_115427_",
  "_115428_",
  "_115429_",
  "_115430_",
  "_115431_",
  "_115432_",
  "_115433_",
  "_115434_",
  "_115435_",
  "_115436_",
  "_115437_",
  "_115438_",
  "_115439_",
  "_115440_",
  "_115441_",
  "_115442_",
  "_115443_",
  "_115444_",
  "_115445_",
  "_115446_",
  "_115447_",
  "_115448_",
  "_115449_",
  "_115450_",
  "_115451_",
  "_115452_",
  "_115453_",
  "_115454_",
  "_115455_",
  "_115456_",
  "_115457_",
  "_115458_",
  "_115459_",
  "_115460_",
  "_115461_",
  "_115462_",
  "_115463_",
  "_115464_",
  "_115465_",
  "_115466_",
  "_115467_",
  "_115468_",
  "_115469_",
  "_115512_",
  "_115513_",
  "_115551_",
  "_115552_",
  "_115553_",
  "_115554_",
  "_115555_",
  "_115556_",
  "_115557_",
  "_115558_",
  "_115559_",
  "_115560_",
  "_115561_",
  "_115562_",
  "_115563_",
  "_115564_",
  "_115565_",
  "_115566_",
  "_115567_",
  "_115568_",
  "_115569_",
  "_115570_",
  "_115571_",
  "_115572_",
  "_115573_",
  "_115574_",
  "_115575_",
  "_115576_",
  "_115577_",
  "_115578_",
  "_115579_",
  "_115580_",
  "_115581_",
  "_115582_",
  "_115583_",
  "_115584_",
  "_115585_",
  "_115586_",
  "_115587_",
  "_115588_",
  "_115589_",
  "_115590_",
  "_115591_",
  "_115592_",
  "_115593_",
  "_115594_",
  "_115595_",
  "_115596_",
  "_115597_",
  "_115598_",
  "_115599_",
  "_115600_",
  "_115601_",
  "_115602_",
  "_115603_",
  "_115604_",
  "_115605_",
  "_115606_",
  "_115607_",
  "_115608_",
  "_115609_",
  "_115610_",
  "_115611_",
  "_115612_",
  "_115613_",
  "_115614_",
  "_115615_",
  "_115616_",
  "_115617_",
  "_115618_",
  "_115619_",
  "_115620_",
  "_115621_",
  "_115622_",
  "_115623_",
  "_115624_",
  "_115625_",
  "_115626_",
  "_115627_",
  "_115628_",
  "_115629_",
  "_115630_",
  "_115631_",
  "_115632_",
  "_115633_",
  "_115634_",
  "_115635_",
  "_115670_",
  "_115671_",
  "_115672_",
  "_115673_",
  "_115674_",
  "_115675_",
  "_115676_",
  "_115677_",
  "_115678_",
  "_115679_",
  "_115680_",
  "_115681_",
  "_115682_",
  "_115683_",
  "_115684_",
  "_115685_",
  "_115686_",
  "_115687_",
  "_115688_",
  "_115689_",
  "_115690_",
  "_115691_",
  "_115692_",
  "_115693_",
  "_115694_",
  "_115695_",
  "_115696_",
  "_115697_",
  "_115698_",
  "_115699_",
  "_115700_",
  "_115701_",
  "_115702_",
  "_115703_",
  "_115704_",
  "_115705_",
  "_115706_",
  "_115707_",
  "_115708_",
  "_115709_",
  "_115710_",
  "_115711_",
  "_115712_",
  "_115713_",
  "_115714_",
  "_115715_",
  "_115716_",
  "_115717_",
  "_115718_",
  "_115719_",
  "_115720_",
  "_115721_",
  "_124899_",
  "_124900_",
  "_125006_",
  "_125017_",
  "_125018_",
  "_125019_",
  "_125020_",
  "_125021_",
  "_125022_",
  "_125023_",
  "_125024_",
  "_125025_",
  "_125026_",
  "_125028_",
  "_125029_",
  "_125030_",
  "_125031_",
  "_125032_",
  "_125033_",
  "_125034_",
  "_125035_",
  "_125036_",
  "_125037_",
  "_125038_",
  "_125039_",
  "_125040_",
  "_125041_",
  "_125042_",
  "_125043_",
  "_125044_",
  "_125045_",
  "_125046_",
  "_125047_",
  "_125048_",
  "_125049_",
  "_125050_",
  "_125051_",
  "_125052_",
  "_125053_",
  "_125054_",
  "_125055_",
  "_125056_",
  "_125057_",
  "_125058_",
  "_125059_",
  "_125060_",
  "_125061_",
  "_125062_",
  "_125063_",
  "_125064_",
  "_125065_",
  "_125066_",
  "_125067_",
  "_125068_",
  "_125069_",
  "_125070_",
  "_125071_",
  "_125072_",
  "_125073_",
  "_125074_",
  "_125075_",
  "_125076_",
  "_125077_",
  "_125078_",
  "_125079_",
  "_125080_",
  "_125081_",
  "_125082_",
  "_125083_",
  "_125084_",
  "_125085_",
  "_125086_",
  "_125087_",
  "_125088_",
  "_125089_",
  "_125090_",
  "_125091_",
  "_125092_",
  "_125093_",
  "_125094_",
  "_125095_",
  "_125096_",
  "_125097_",
  "_125098_",
  "_125099_",
  "_125100_",
  "_125101_",
  "_125102_",
  "_125103_",
  "_125104_",
  "_125105_",
  "_125106_",
  "_125107_",
  "_125108_",
  "_125109_",
  "_125110_",
  "_125111_",
  "_129268_",
  "_129269_",
  "_129270_",
  "_129271_",
  "_129272_",
  "_129273_",
  "_129274_",
  "_129275_",
  "_129276_",
  "_129277_",
  "_129317_",
  "_129318_",
  "_129319_",
  "_129320_",
  "_129321_",
  "_130597_",
  "_130598_",
  "_130599_",
  "_130600_",
  "rebuffer10114",
  "rebuffer10268",
  "rebuffer10269",
  "rebuffer10270",
  "rebuffer10271",
  "rebuffer10361",
  "rebuffer10362",
  "rebuffer10363",
  "rebuffer10364",
  "rebuffer10366",
  "rebuffer10423",
  "rebuffer10550",
  "rebuffer10551",
  "rebuffer10552",
  "rebuffer10554",
  "rebuffer10555",
  "rebuffer10556",
  "rebuffer10557",
  "rebuffer10558",
  "rebuffer10559",
  "rebuffer10560",
  "rebuffer10562",
  "rebuffer10563",
  "rebuffer10564",
  "rebuffer10566",
  "rebuffer10567",
  "rebuffer10568",
  "rebuffer10570",
  "rebuffer10571",
  "rebuffer10572",
  "rebuffer10573",
  "rebuffer10574",
  "rebuffer10576",
  "rebuffer10577",
  "rebuffer10578",
  "rebuffer10579",
  "rebuffer10580",
  "rebuffer10581",
  "rebuffer10582",
  "rebuffer10688",
  "rebuffer10689",
  "rebuffer10690",
  "rebuffer10691",
  "rebuffer10692",
  "rebuffer10693",
  "rebuffer10694",
  "rebuffer10695",
  "rebuffer10696",
  "rebuffer10697",
  "rebuffer10699",
  "rebuffer10700",
  "rebuffer10701",
  "rebuffer10702",
  "rebuffer10948",
  "rebuffer10949",
  "rebuffer10950",
  "rebuffer11831",
  "rebuffer11856",
  "rebuffer11872",
  "rebuffer12217",
  "rebuffer12218",
  "rebuffer12219",
  "rebuffer12220",
  "rebuffer12224",
  "rebuffer12225",
  "rebuffer12226",
  "rebuffer12228",
  "rebuffer12229",
  "rebuffer12230",
  "rebuffer13922",
  "rebuffer13923",
  "rebuffer13967",
  "rebuffer13968",
  "rebuffer13979",
  "rebuffer13988",
  "rebuffer13989",
  "rebuffer14004",
  "rebuffer14005",
  "rebuffer14006",
  "rebuffer14007",
  "rebuffer14008",
  "rebuffer14014",
  "rebuffer14044",
  "rebuffer14051",
  "rebuffer14251",
  "rebuffer9913",
  "rebuffer9914",
  "rebuffer9915",
  "rebuffer9916",
  "rebuffer9918",
  "rebuffer9922",
  "rebuffer9924",
  "rebuffer9925",
  "rebuffer9926",
  "rebuffer9927",
  "rebuffer9928",
  "rebuffer9929",
  "rebuffer9930",
  "rebuffer9931",
  "rebuffer9932",
  "rebuffer9933",
  "rebuffer9934",
  "rebuffer9935",
  "rebuffer9936",
  # Registers that the patched RTL adds, each a new sink of the clock net that drives the
  # register beside it in the chain. The clock tree's buffers and their places stay as they are.
  "u_counters.hold_q[48]$_DFFE_PP_",
]
