# ------------------------------------------------------------------
# fsw_eco2.toml  Sign-off configuration of ECO 2 (release 1.2)
# ------------------------------------------------------------------

include = ["signoff/fsw.limits.toml", "signoff/fsw.feeds.toml"]
design  = "build/eco2/src/design.json"

[files]
synth = "build/eco2/synth/fsw.v"
def   = "build/eco2/flow/final.def"
gds   = "build/eco2/flow/fsw.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------
# Release 1.1 layout
# ------------------------------------------------------------------

# The ECO edits the release 1.1 routed database that make eco rebuilds.
# The pair count and far_down of both lane alignments and the owed
# answer and ALIGN guard of both transmitters are new flops, hung on
# existing core_clk clock leaves. The gates below fed only the register,
# clock-gate and macro inputs that the patch drives from new logic, and
# are swept. make eco2-frozen rewrites the list below from the removed
# cells of the last ECO run, and keeps the entries of the new flops.
[frozen]
start  = "build/eco/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_align_a.pair_gap*", "u_align_b.pair_gap*", "u_align_a.far_down*", "u_align_b.far_down*", "u_tx_a.answer_owed*", "u_tx_b.answer_owed*", "u_tx_a.guard_left*", "u_tx_b.guard_left*",
          "_043484_", "_043485_", "_044621_", "_044724_", "_044725_",
          "_045317_", "_045909_", "_045994_", "_046002_", "_046003_",
          "_046004_", "_046005_", "_046006_", "_046007_", "_046008_",
          "_046009_", "_046017_", "_046019_", "_046252_", "_046276_",
          "_046911_", "_046915_", "_047489_", "_047490_", "_047491_",
          "_047493_", "_047494_", "_047559_", "_047572_", "_047580_",
          "_047777_", "_047792_", "_047794_", "_047798_", "_047799_",
          "_047800_", "_047801_", "_047829_", "_047830_", "_047831_",
          "_047832_", "_047833_", "_047839_", "_047840_", "_047841_",
          "_047842_", "_047843_", "_047844_", "_047845_", "_047846_",
          "_047847_", "_047848_", "_047849_", "_047850_", "_047851_",
          "_047852_", "_047853_", "_047854_", "_047855_", "_047856_",
          "_047857_", "_047858_", "_047859_", "_047860_", "_047861_",
          "_047862_", "_047863_", "_047864_", "_047865_", "_047866_",
          "_047867_", "_047868_", "_047995_", "_050481_", "_050684_",
          "_051201_", "_051204_", "_051220_", "_051648_", "_051651_",
          "_051661_", "_051662_", "_051694_", "_051695_", "_051711_",
          "_051712_", "_051764_", "_051765_", "_051819_", "_052335_",
          "_052433_", "_052500_", "_052669_", "_052671_", "_052673_",
          "_052675_", "_053378_", "_053765_", "_053766_", "_053776_",
          "_053817_", "_053820_", "_053821_", "_053824_", "_053827_",
          "_053876_", "_053932_", "_053962_", "_053963_", "_053964_",
          "_053968_", "_053969_", "_054681_", "_055998_", "_055999_",
          "_056000_", "_056001_", "_056209_", "_056210_", "_056211_",
          "_056273_", "_056274_", "_056275_", "_056276_", "_056277_",
          "_056278_", "_056279_", "_056280_", "_056281_", "_056282_",
          "_056283_", "_056311_", "_056312_", "_056313_", "_056323_",
          "_056328_", "_056330_", "_056331_", "_056351_", "_056352_",
          "_056353_", "_056355_", "_056404_", "_056405_", "_056406_",
          "_056408_", "_056409_", "_056410_", "_056412_", "_056413_",
          "_056414_", "_056415_", "_056417_", "_056418_", "_057851_",
          "_057880_", "_057891_", "_057893_", "_057894_", "_057896_",
          "_057897_", "_057899_", "_057904_", "_057905_", "_057906_",
          "_057916_", "_057917_", "_057919_", "_057920_", "_057925_",
          "_057926_", "_057931_", "_057936_", "_057941_", "_057946_",
          "_057951_", "_057956_", "_057965_", "_057966_", "_057967_",
          "_057968_", "_057969_", "_057970_", "_057971_", "_057972_",
          "_057973_", "_057974_", "_057975_", "_057976_", "_057977_",
          "_058002_", "_058003_", "_058004_", "_058005_", "_058006_",
          "_058007_", "_058016_", "_058017_", "_058019_", "_058029_",
          "_058030_", "_058031_", "_058033_", "_058034_", "_058054_",
          "_058065_", "_058070_", "_058071_", "_058072_", "_058074_",
          "_058075_", "_058153_", "_058185_", "_058189_", "_058190_",
          "_058191_", "_058192_", "_058193_", "_058194_", "_058195_",
          "_058196_", "_058197_", "_058198_", "_058199_", "_058200_",
          "_058201_", "_058203_", "_058204_", "_058206_", "_058207_",
          "_058208_", "_058209_", "_058210_", "_058211_", "_058212_",
          "_058213_", "_058217_", "_058218_", "_058220_", "_058222_",
          "_058225_", "_058226_", "_058227_", "_058228_", "_058229_",
          "_058230_", "_058231_", "_058232_", "_058233_", "_058234_",
          "_058235_", "_058236_", "_058242_", "_061304_", "_061328_",
          "_061329_", "_061330_", "_061331_", "_061332_", "_061333_",
          "_061334_", "_061335_", "_061336_", "_061337_", "_061338_",
          "_061339_", "_061340_", "_061341_", "_061342_", "_061343_",
          "_061344_", "_061345_", "_061346_", "_061347_", "_061348_",
          "_061349_", "_061350_", "_061351_", "_061352_", "_061353_",
          "_061354_", "_061355_", "_061356_", "_061357_", "_061358_",
          "_061359_", "_061360_", "_061361_", "_061362_", "_061363_",
          "_061364_", "_061365_", "_061366_", "_061367_", "_061368_",
          "_061369_", "_061370_", "_061371_", "_061372_", "_061373_",
          "_061374_", "_061375_", "_061376_", "_061377_", "_061378_",
          "_061379_", "_061380_", "_061381_", "_061382_", "_061383_",
          "_061384_", "_061385_", "_061386_", "_061387_", "_061388_",
          "_061389_", "_061390_", "_061391_", "_061392_", "_061393_",
          "_061394_", "_061395_", "_061396_", "_061397_", "_061398_",
          "_061399_", "_061400_", "_061401_", "_061402_", "_061403_",
          "_061404_", "_061405_", "_061406_", "_061407_", "_061408_",
          "_061409_", "_061410_", "_061411_", "_061412_", "_061413_",
          "_061414_", "_061415_", "_061416_", "_061417_", "_061418_",
          "_061419_", "_061420_", "_061421_", "_061422_", "_061423_",
          "_061424_", "_061425_", "_061426_", "_061427_", "_061431_",
          "_061432_", "_061433_", "_061434_", "_061435_", "_061436_",
          "_061437_", "_061438_", "_061439_", "_061440_", "_061441_",
          "_061442_", "_061443_", "_061444_", "_061711_", "_062559_",
          "_062560_", "_062561_", "_063181_", "_063199_", "_063545_",
          "_063546_", "_063550_", "_063551_", "_063552_", "_063553_",
          "_063554_", "_063555_", "_063634_", "_063635_", "_063636_",
          "_063685_", "_063779_", "_063780_", "_063781_", "_063782_",
          "_063833_", "_064213_", "_064217_", "_064353_", "_064370_",
          "_064447_", "_064472_", "_064473_", "_064477_", "_064478_",
          "_064663_", "_064667_", "_064675_", "_064729_", "_064730_",
          "_064731_", "_064732_", "_064737_", "_064738_", "_064739_",
          "_065518_", "_065519_", "_065928_", "_065932_", "_065956_",
          "_065957_", "_066038_", "_066039_", "_066554_", "_066555_",
          "_066556_", "_066565_", "_066566_", "_066567_", "_066568_",
          "_066569_", "_066570_", "_066571_", "_066572_", "_066573_",
          "_066574_", "_066575_", "_066576_", "_066577_", "_066578_",
          "_066579_", "_066580_", "_066581_", "_066582_", "_066583_",
          "_066584_", "_066585_", "_066586_", "_066587_", "_066588_",
          "_066589_", "_066590_", "_066591_", "_066592_", "_066593_",
          "_066594_", "_066595_", "_066793_", "_066794_", "_066887_",
          "_067912_", "_067967_", "_068005_", "_068006_", "_068030_",
          "_068031_", "_068032_", "_068033_", "_068034_", "_068035_",
          "_068036_", "_068037_", "_068038_", "_068039_", "_068040_",
          "_068041_", "_068042_", "_068043_", "_068045_", "_068046_",
          "_068047_", "_068048_", "_068049_", "_068174_", "_068179_",
          "_068180_", "_068181_", "_068182_", "_068195_", "_068196_",
          "_068197_", "_068198_", "_068199_", "_068200_", "_068201_",
          "_068202_", "_068203_", "_068204_", "_068205_", "_068206_",
          "_068207_", "_068208_", "_068223_", "_068224_", "_068225_",
          "_068226_", "_068227_", "_068231_", "_068232_", "_068233_",
          "_068234_", "_068235_", "_068236_", "_068237_", "_068238_",
          "_068239_", "_068240_", "_068241_", "_068242_", "_068243_",
          "_068244_", "_068245_", "_068246_", "_068247_", "_068248_",
          "_068249_", "_068250_", "_068261_", "_068262_", "_068263_",
          "_068264_", "_068265_", "_068266_", "_068267_", "_068268_",
          "_068270_", "_068272_", "_068273_", "_068589_", "_068590_",
          "_069933_", "_069934_", "_069935_", "_069936_", "_069937_",
          "_069938_", "_069939_", "_069940_", "_069941_", "_069942_",
          "_069943_", "_069944_", "_070019_", "_070020_", "_070021_",
          "_070022_", "_070508_", "_070510_", "_070511_", "_070661_",
          "_070663_", "_070870_", "_070871_", "_070872_", "_070873_",
          "_070874_", "_070883_", "_070884_", "_070885_", "_071411_",
          "_071412_", "_071413_", "_071414_", "_071415_", "_071416_",
          "_071417_", "_071418_", "_071419_", "_071420_", "_071421_",
          "_071422_", "_071423_", "_071424_", "_071425_", "_071426_",
          "_071427_", "_071428_", "_071429_", "_071430_", "_071431_",
          "_071432_", "_071433_", "_071434_", "_071435_", "_071436_",
          "_071437_", "_071438_", "_071439_", "_071440_", "_071441_",
          "_071442_", "_071443_", "_071444_", "_071445_", "_071446_",
          "_071447_", "_071448_", "_071449_", "_071450_", "_071451_",
          "_071452_", "_071453_", "_071454_", "_071455_", "_071456_",
          "_071457_", "_071458_", "_071459_", "_071460_", "_071461_",
          "_071462_", "_071463_", "_071464_", "_071465_", "_071466_",
          "_071467_", "_071468_", "_071469_", "_071470_", "_071471_",
          "_071472_", "_071473_", "_071474_", "_071475_", "_071476_",
          "_071477_", "_071478_", "_071479_", "_071480_", "_071481_",
          "_071482_", "_071483_", "_071484_", "_071485_", "_071486_",
          "_071487_", "_071488_", "_071489_", "_071490_", "_071491_",
          "_071492_", "_071636_", "_071637_", "_071638_", "_071944_",
          "_071945_", "_071959_", "_072484_", "_072485_", "_072486_",
          "_072490_", "_072491_", "_072576_", "_072577_", "_072578_",
          "_072579_", "_072580_", "_072581_", "_072582_", "_072583_",
          "_072584_", "_072585_", "_072586_", "_072587_", "_072588_",
          "_072589_", "_072590_", "_072627_", "_072628_", "_072629_",
          "_072630_", "_072631_", "_072632_", "_072633_", "_072634_",
          "_072635_", "_072636_", "_072637_", "_072638_", "_072639_",
          "_072640_", "_072641_", "_072642_", "_072643_", "_072644_",
          "_072645_", "_072646_", "_072647_", "_072648_", "_072649_",
          "_072650_", "_072651_", "_072652_", "_072658_", "_072671_",
          "_072672_", "_072704_", "_072745_", "_072746_", "_072747_",
          "_072749_", "_072756_", "_072758_", "_072760_", "_072764_",
          "_072765_", "_072767_", "_072768_", "_072770_", "_072771_",
          "_072772_", "_072773_", "_072776_", "_072777_", "_072778_",
          "_072869_", "_072870_", "_072871_", "_072872_", "_072879_",
          "_072880_", "_072881_", "_072882_", "_072883_", "_072884_",
          "_072885_", "_072886_", "_072887_", "_072888_", "_072889_",
          "_072890_", "_072891_", "_072892_", "_072893_", "_072894_",
          "_072895_", "_072896_", "_072897_", "_072898_", "_072899_",
          "_072900_", "_072901_", "_072902_", "_072903_", "_072904_",
          "_072905_", "_072906_", "_072907_", "_072908_", "_072912_",
          "_072913_", "_072914_", "_072915_", "_072916_", "_072917_",
          "_072918_", "_072919_", "_072920_", "_072921_", "_072974_",
          "_072975_", "_072976_", "_072977_", "_072978_", "_072979_",
          "_072980_", "_072981_", "_072982_", "_072983_", "_072984_",
          "_072985_", "_072986_", "_072987_", "_072988_", "_072989_",
          "_072990_", "_072991_", "_072992_", "_072993_", "_072994_",
          "_072995_", "_072996_", "_072997_", "_072998_", "_072999_",
          "_073000_", "_073001_", "_073002_", "_073003_", "_073004_",
          "_073005_", "_073006_", "_073007_", "_073008_", "_073009_",
          "_073037_", "_073038_", "_073040_", "_073041_", "_073042_",
          "_073066_", "_073067_", "_073068_", "_073078_", "_073083_",
          "_073084_", "_073091_", "_073105_", "_073107_", "_073111_",
          "_073112_", "_073113_", "_073114_", "_073116_", "_073117_",
          "_073118_", "_073120_", "_073121_", "_073125_", "_073126_",
          "_073127_", "_073128_", "_073129_", "_073130_", "_073131_",
          "_073132_", "_073133_", "_073134_", "_073148_", "_073210_",
          "_073211_", "_073212_", "_073213_", "_073214_", "_073215_",
          "_073216_", "_073217_", "_073218_", "_073219_", "_073269_",
          "_073693_", "_073694_", "_073696_", "_073699_", "_073700_",
          "_073702_", "_073703_", "_073704_", "_073705_", "_073706_",
          "_073707_", "_073708_", "_073709_", "_073711_", "_073730_",
          "_073731_", "_073732_", "_073733_", "_073741_", "_073742_",
          "_073743_", "_073744_", "_073745_", "_073746_", "_073747_",
          "_073748_", "_073749_", "_073750_", "_073751_", "_073752_",
          "_073753_", "_073754_", "_073755_", "_073756_", "_073757_",
          "_073758_", "_073759_", "_073760_", "_073761_", "_073762_",
          "_073763_", "_073764_", "_073765_", "_073766_", "_073767_",
          "_073768_", "_074305_", "_074306_", "_074308_", "_074309_",
          "_074524_", "_074584_", "_074585_", "_074586_", "_074587_",
          "_074588_", "_074589_", "_074590_", "_074591_", "_074616_",
          "_074617_", "_074618_", "_074619_", "_074620_", "_074621_",
          "_074622_", "_074623_", "_074624_", "_074625_", "_074626_",
          "_074627_", "_074628_", "_074629_", "_074630_", "_074631_",
          "_074632_", "_074633_", "_074634_", "_074635_", "_074636_",
          "_074637_", "_074638_", "_074639_", "_074640_", "_074641_",
          "_074642_", "_074643_", "_074644_", "_075260_", "_075261_",
          "_075271_", "_075304_", "_075317_", "_075319_", "_075435_",
          "_075436_", "_075437_", "_075438_", "_075439_", "_075440_",
          "_075441_", "_075442_", "_075443_", "_075444_", "_075445_",
          "_075446_", "_075449_", "_075450_", "_075451_", "_075452_",
          "_075453_", "_075454_", "_075455_", "_075456_", "_075457_",
          "_075458_", "_075459_", "_075460_", "_075461_", "_075462_",
          "_075463_", "_075464_", "_075465_", "_075466_", "_075467_",
          "_075468_", "_075469_", "_075470_", "_075471_", "_075472_",
          "_075473_", "_075474_", "_075475_", "_075476_", "_075477_",
          "_075483_", "_075484_", "_075485_", "_075486_", "_075487_",
          "_075488_", "_075489_", "_075490_", "_075491_", "_075492_",
          "_075493_", "_075494_", "_075495_", "_075497_", "_075498_",
          "_075499_", "_075502_", "_075503_", "_075504_", "_075505_",
          "_075506_", "_075510_", "_075511_", "_075512_", "_075513_",
          "_075514_", "_075515_", "_075516_", "_075517_", "_075518_",
          "_075519_", "_075520_", "_075521_", "_075522_", "_075523_",
          "_075524_", "_075525_", "_075526_", "_075528_", "_075529_",
          "_075532_", "_075533_", "_075534_", "_075535_", "_075536_",
          "_075537_", "_075538_", "_075539_", "_075540_", "_075541_",
          "_075542_", "_075543_", "_075544_", "_075545_", "_075546_",
          "_075547_", "_075548_", "_075549_", "_075550_", "_075551_",
          "_075552_", "_075553_", "_075554_", "_075555_", "_075556_",
          "_075557_", "_075558_", "_075559_", "_075560_", "_075561_",
          "_075562_", "_075563_", "_075564_", "_075565_", "_075566_",
          "_075567_", "_075568_", "_075569_", "_075570_", "_075571_",
          "_075572_", "_075573_", "_075574_", "_075575_", "_075576_",
          "_075577_", "_075578_", "_075579_", "_075580_", "_075581_",
          "_075582_", "_075583_", "_075584_", "_075585_", "_075586_",
          "_075587_", "_075588_", "_075589_", "_075590_", "_075591_",
          "_075592_", "_075593_", "_075594_", "_075595_", "_075596_",
          "_075597_", "_075598_", "_075599_", "_075600_", "_075601_",
          "_075602_", "_075603_", "_075604_", "_075605_", "_075606_",
          "_075607_", "_075608_", "_075609_", "_075610_", "_075611_",
          "_075612_", "_075613_", "_075614_", "_075615_", "_075616_",
          "_075617_", "_075618_", "_075619_", "_075620_", "_075621_",
          "_075622_", "_075623_", "_075624_", "_075625_", "_075626_",
          "_075627_", "_075628_", "_075629_", "_075630_", "_075631_",
          "_075632_", "_075633_", "_075634_", "_075635_", "_075636_",
          "_075637_", "_075638_", "_075639_", "_075640_", "_075641_",
          "_075642_", "_075643_", "_075644_", "_075645_", "_075646_",
          "_075647_", "_075648_", "_075649_", "_075650_", "_075651_",
          "_075652_", "_075653_", "_075654_", "_075655_", "_075656_",
          "_075657_", "_075658_", "_075659_", "_075660_", "_075661_",
          "_075662_", "_075664_", "_075665_", "_075666_", "_075667_",
          "_075668_", "_075669_", "_075670_", "_075671_", "_075672_",
          "_075673_", "_075674_", "_075675_", "_076360_", "_076362_",
          "_076441_", "_076442_", "_076443_", "_076444_", "_076445_",
          "_076446_", "_076447_", "_076448_", "_076449_", "_076450_",
          "_076451_", "_076452_", "_076453_", "_076454_", "_076455_",
          "_076456_", "_076457_", "_076458_", "_076459_", "_076460_",
          "_076461_", "_076462_", "_076501_", "_076502_", "_076503_",
          "_076504_", "_076505_", "_076506_", "_076507_", "_076508_",
          "_076509_", "_076510_", "_076511_", "_076512_", "_076513_",
          "_076514_", "_076515_", "_076516_", "_076517_", "_076518_",
          "_076519_", "_076520_", "_076521_", "_076522_", "_076523_",
          "_076524_", "_076525_", "_076526_", "_076527_", "_076528_",
          "_076529_", "_076530_", "_076531_", "_076532_", "_076533_",
          "_076534_", "_076535_", "_076536_", "_076537_", "_076538_",
          "_076539_", "_076540_", "_076542_", "_076543_", "_076544_",
          "_076545_", "_076546_", "_076547_", "_076548_", "_076549_",
          "_076550_", "_076551_", "_076552_", "_076553_", "_076554_",
          "_076555_", "_076556_", "_076557_", "_076558_", "_076559_",
          "_076560_", "_076561_", "_076562_", "_076563_", "_076564_",
          "_076565_", "_076566_", "_076567_", "_076568_", "_076569_",
          "_076570_", "_076571_", "_076572_", "_076573_", "_076574_",
          "_076575_", "_076576_", "_076577_", "_076578_", "_076815_",
          "_076817_", "_076818_", "_076819_", "_076820_", "_076821_",
          "_076822_", "_076823_", "_076824_", "_076825_", "_076826_",
          "_076827_", "_076828_", "_076829_", "_076830_", "_076831_",
          "_076832_", "_076833_", "_076834_", "_076835_", "_076836_",
          "_076837_", "_076838_", "_076839_", "_076840_", "_076841_",
          "_076842_", "_076843_", "_076844_", "_076845_", "_076852_",
          "_076853_", "_076854_", "_076855_", "_076856_", "_076857_",
          "_076858_", "_076859_", "_076860_", "_076861_", "_076862_",
          "_076863_", "_076864_", "_076865_", "_076866_", "_076867_",
          "_076868_", "_076869_", "_076870_", "_076871_", "_076872_",
          "_076873_", "_076874_", "_076875_", "_076876_", "_076879_",
          "_076880_", "_076881_", "_076882_", "_076883_", "_076884_",
          "_076885_", "_076886_", "_076887_", "_076888_", "_076889_",
          "_076890_", "_076891_", "_076892_", "_076893_", "_076894_",
          "_076895_", "_076896_", "_076897_", "_076898_", "_076899_",
          "_076900_", "_076901_", "_076902_", "_076903_", "_076904_",
          "_076905_", "_076906_", "_076907_", "_076908_", "_076911_",
          "_076914_", "_076919_", "_076926_", "_077125_", "_077126_",
          "_077127_", "_077267_", "_077268_", "_077270_", "_077271_",
          "_077272_", "_077273_", "_077274_", "_077275_", "_077276_",
          "_077277_", "_077278_", "_077279_", "_077280_", "_077281_",
          "_077282_", "_077283_", "_077290_", "_077294_", "_077307_",
          "_077308_", "_077309_", "_077340_", "_077363_", "_077364_",
          "_077365_", "_077367_", "_077368_", "_077418_", "_077419_",
          "_077421_", "_077422_", "_077423_", "_077424_", "_077425_",
          "_077426_", "_077427_", "_077428_", "_077429_", "_077430_",
          "_077452_", "_077453_", "_077454_", "_077455_", "_077456_",
          "_077457_", "_077458_", "_077459_", "_077460_", "_077461_",
          "_077462_", "_077463_", "_077464_", "_077465_", "_077466_",
          "_077467_", "_077468_", "_077469_", "_077470_", "_077471_",
          "_077472_", "_077473_", "_077474_", "_077475_", "_077476_",
          "_077477_", "_077489_", "_077492_", "_077493_", "_077494_",
          "_077495_", "_077496_", "_077497_", "_077498_", "_077499_",
          "_077500_", "_077501_", "_077502_", "_077503_", "_077504_",
          "_077505_", "_077506_", "_077508_", "_077509_", "_077510_",
          "_077511_", "_077512_", "_077513_", "_077541_", "_077542_",
          "_077545_", "_077547_", "_077548_", "_077549_", "_077550_",
          "_077551_", "_077553_", "_077555_", "_077557_", "_077558_",
          "_077559_", "_077560_", "_077562_", "_077563_", "_077564_",
          "_077565_", "_077584_", "_077598_", "_077599_", "_077600_",
          "_077601_", "_077672_", "_077678_", "_077679_", "_077696_",
          "_077697_", "_077698_", "_077699_", "_077700_", "_077728_",
          "_077735_", "_077737_", "_077738_", "_077743_", "_077744_",
          "_077745_", "_077746_", "_077749_", "_077755_", "_077757_",
          "_077759_", "_077760_", "_077761_", "_077777_", "_077778_",
          "_077780_", "_077782_", "_077783_", "_077784_", "_077785_",
          "_077786_", "_077787_", "_077788_", "_077789_", "_077790_",
          "_077791_", "_077792_", "_077797_", "_077799_", "_077801_",
          "_077804_", "_077805_", "_077806_", "_077827_", "_077842_",
          "_077843_", "_077844_", "_077845_", "_077846_", "_077847_",
          "_077848_", "_077849_", "_077854_", "_077855_", "_077856_",
          "_077857_", "_077858_", "_077859_", "_077861_", "_077862_",
          "_077865_", "_077866_", "_077869_", "_077870_", "_077873_",
          "_077874_", "_077915_", "_077916_", "_077917_", "_077924_",
          "_077925_", "_077930_", "_077931_", "_077933_", "_077934_",
          "_077937_", "_077939_", "_077955_", "_077956_", "_077957_",
          "_077958_", "_077959_", "_077960_", "_077961_", "_077962_",
          "_077963_", "_077964_", "_077965_", "_077966_", "_077967_",
          "_077968_", "_077977_", "_077978_", "_077979_", "_077980_",
          "_077981_", "_077983_", "_077984_", "_077985_", "_077986_",
          "_077987_", "_077988_", "_077989_", "_077990_", "_077991_",
          "_077993_", "_077994_", "_077995_", "_077996_", "_077997_",
          "_077998_", "_078006_", "_078008_", "_078009_", "_078010_",
          "_078011_", "_078012_", "_078013_", "_078014_", "_078015_",
          "_078016_", "_078017_", "_078018_", "_078019_", "_078021_",
          "_078023_", "_078070_", "_078071_", "_078072_", "_078073_",
          "_078074_", "_078075_", "_078076_", "_078077_", "_078078_",
          "_078079_", "_078973_", "_078974_", "_078978_", "_078979_",
          "_078980_", "_078981_", "_078982_", "_078983_", "_078984_",
          "_078985_", "_078986_", "_078987_", "_078988_", "_078989_",
          "_078990_", "_078991_", "_078992_", "_078993_", "_078994_",
          "_078995_", "_078996_", "_078997_", "_078998_", "_078999_",
          "_079026_", "_079027_", "_079049_", "_079054_", "_079060_",
          "_079061_", "_079062_", "_079066_", "_079067_", "_079173_",
          "_079193_", "_079194_", "_079195_", "_079196_", "_079197_",
          "_079198_", "_079223_", "_079224_", "_079225_", "_079226_",
          "_079227_", "_079228_", "_079229_", "_079230_", "_079231_",
          "_079232_", "_079233_", "_079234_", "_079235_", "_079236_",
          "_079247_", "_079248_", "_079249_", "_079250_", "_079251_",
          "_079252_", "_079253_", "_079254_", "_079293_", "_079304_",
          "_079305_", "_079306_", "_079307_", "_079308_", "_079309_",
          "_079310_", "_079311_", "_079312_", "_079313_", "_079314_",
          "_079315_", "_079316_", "_079317_", "_079318_", "_079319_",
          "_079320_", "_079321_", "_079322_", "_079323_", "_079324_",
          "_079325_", "_079326_", "_079327_", "_079328_", "_079329_",
          "_079330_", "_079331_", "_079332_", "_079333_", "_079334_",
          "_079335_", "_079336_", "_079337_", "_079338_", "_079339_",
          "_079340_", "_079341_", "_079342_", "_079343_", "_079344_",
          "_079345_", "_079346_", "_079347_", "_079348_", "_079355_",
          "_079356_", "_079357_", "_079367_", "_079368_", "_079369_",
          "_079370_", "_079371_", "_079372_", "_079373_", "_079374_",
          "_079376_", "_079381_", "_079382_", "_079383_", "_079388_",
          "_079443_", "_079445_", "_079446_", "_079447_", "_079448_",
          "_079451_", "_079453_", "_079455_", "_079457_", "_079459_",
          "_079460_", "_079461_", "_079462_", "_079463_", "_079474_",
          "_079475_", "_079476_", "_079477_", "_079478_", "_079479_",
          "_079480_", "_079481_", "_079482_", "_079498_", "_079499_",
          "_079500_", "_079501_", "_079502_", "_079503_", "_079504_",
          "_079506_", "_079507_", "_079523_", "_079524_", "_079525_",
          "_079526_", "_079527_", "_079528_", "_079529_", "_079530_",
          "_079531_", "_079532_", "_079533_", "_079534_", "_079535_",
          "_079542_", "_079560_", "_079561_", "_079569_", "_079570_",
          "_079573_", "_079574_", "_079575_", "_079576_", "_079577_",
          "_079578_", "_079579_", "_079580_", "_079581_", "_079582_",
          "_079583_", "_079584_", "_079585_", "_079586_", "_079587_",
          "_079588_", "_079589_", "_079628_", "_079638_", "_079642_",
          "_079643_", "_079644_", "_079645_", "_079646_", "_079647_",
          "_079648_", "_079649_", "_079650_", "_079651_", "_079652_",
          "_079653_", "_079654_", "_079655_", "_079656_", "_079657_",
          "_079658_", "_079659_", "_079660_", "_079661_", "_079662_",
          "_079677_", "_079678_", "_079679_", "_079680_", "_079681_",
          "_079682_", "_079683_", "_079684_", "_079685_", "_079686_",
          "_079687_", "_079688_", "_079689_", "_079690_", "_079691_",
          "_079692_", "_079693_", "_079694_", "_079695_", "_079696_",
          "_079697_", "_079698_", "_079699_", "_079700_", "_079701_",
          "_079702_", "_079703_", "_079704_", "_079708_", "_079727_",
          "_079728_", "_079729_", "_079730_", "_079731_", "_079732_",
          "_079733_", "_079734_", "_079735_", "_079737_", "_079743_",
          "_079744_", "_079745_", "_079746_", "_079747_", "_079748_",
          "_079749_", "_079750_", "_079751_", "_079752_", "_079753_",
          "_079754_", "_079755_", "_079756_", "_079757_", "_079759_",
          "_079762_", "_079763_", "_079764_", "_079765_", "_079766_",
          "_079767_", "_079768_", "_079769_", "_079770_", "_079771_",
          "_079772_", "_079775_", "_079776_", "_079777_", "_079778_",
          "_079779_", "_079780_", "_079781_", "_079782_", "_079783_",
          "_079784_", "_079785_", "_079786_", "_079787_", "_079788_",
          "_079789_", "_079790_", "_079791_", "_079792_", "_079793_",
          "_079794_", "_079795_", "_079796_", "_079797_", "_079798_",
          "_079799_", "_079800_", "_079801_", "_079802_", "_079803_",
          "_079804_", "_079805_", "_079806_", "_079807_", "_079808_",
          "_079809_", "_079810_", "_079811_", "_079812_", "_079813_",
          "_079814_", "_079815_", "_079816_", "_079817_", "_079818_",
          "_079819_", "_079820_", "_079821_", "_079822_", "_079823_",
          "_079844_", "_079845_", "_079846_", "_079848_", "_079853_",
          "_079854_", "_079855_", "_079856_", "_079857_", "_079858_",
          "_079859_", "_079860_", "_079863_", "_080002_", "_080003_",
          "_080004_", "_080005_", "_080006_", "_080007_", "_080008_",
          "_080088_", "_080121_", "_080143_", "_080144_", "_080145_",
          "_080146_", "_080147_", "_080148_", "_080149_", "_080150_",
          "_080151_", "_080152_", "_080153_", "_080154_", "_080155_",
          "_080156_", "_080157_", "_080158_", "_080159_", "_080160_",
          "_080161_", "_080187_", "_080188_", "_080189_", "_080190_",
          "_080191_", "_080192_", "_080193_", "_080194_", "_080195_",
          "_080196_", "_080197_", "_080198_", "_080199_", "_080200_",
          "_080201_", "_080202_", "_080203_", "_080204_", "_080205_",
          "_080206_", "_080207_", "_080208_", "_080209_", "_080210_",
          "_080211_", "_080212_", "_080213_", "_080214_", "_080215_",
          "_080216_", "_080217_", "_080218_", "_080219_", "_080220_",
          "_080221_", "_080222_", "_080223_", "_080224_", "_080225_",
          "_080226_", "_080227_", "_080228_", "_080229_", "_080230_",
          "_080231_", "_080232_", "_080233_", "_080234_", "_080235_",
          "_080236_", "_080237_", "_080238_", "_080239_", "_080240_",
          "_080241_", "_080242_", "_080243_", "_080244_", "_080245_",
          "_080246_", "_080247_", "_080248_", "_080249_", "_080250_",
          "_080251_", "_080252_", "_080253_", "_080254_", "_080264_",
          "_080266_", "_080268_", "_080269_", "_080270_", "_080271_",
          "_080272_", "_080273_", "_080274_", "_080275_", "_080276_",
          "_080277_", "_080278_", "_080279_", "_080280_", "_080281_",
          "_080282_", "_080283_", "_080284_", "_080285_", "_080286_",
          "_080287_", "_080288_", "_080289_", "_080290_", "_080291_",
          "_080292_", "_080293_", "_080294_", "_080295_", "_080296_",
          "_080297_", "_080298_", "_080299_", "_080300_", "_080301_",
          "_080302_", "_080303_", "_080304_", "_080305_", "_080306_",
          "_080307_", "_080308_", "_080309_", "_080310_", "_080311_",
          "_080312_", "_080313_", "_080314_", "_080315_", "_080316_",
          "_080317_", "_080318_", "_080319_", "_080320_", "_080321_",
          "_080322_", "_080323_", "_080324_", "_080325_", "_080326_",
          "_080327_", "_080328_", "_080329_", "_080330_", "_080331_",
          "_080332_", "_080333_", "_080334_", "_080335_", "_080336_",
          "_080337_", "_080338_", "_080339_", "_080340_", "_080341_",
          "_080342_", "_080343_", "_080344_", "_080345_", "_080346_",
          "_080347_", "_080348_", "_080349_", "_080350_", "_080351_",
          "_080352_", "_080353_", "_080354_", "_080355_", "_080356_",
          "_080357_", "_080360_", "_080361_", "_080362_", "_080373_",
          "_080374_", "_080375_", "_080376_", "_080377_", "_080378_",
          "_080379_", "_080380_", "_080381_", "_080404_", "_080405_",
          "_080406_", "_080407_", "_080408_", "_080409_", "_080410_",
          "_080411_", "_080412_", "_080413_", "_080416_", "_080417_",
          "_080421_", "_080422_", "_080424_", "_080425_", "_080426_",
          "_080427_", "_080428_", "_080429_", "_080440_", "_080441_",
          "_080442_", "_080443_", "_080444_", "_080445_", "_080446_",
          "_080447_", "_080451_", "_080452_", "_080453_", "_080454_",
          "_080455_", "_080463_", "_080466_", "_080467_", "_080468_",
          "_080475_", "_080476_", "_080477_", "_080478_", "_080479_",
          "_080483_", "_080484_", "_080485_", "_080486_", "_080488_",
          "_080489_", "_080490_", "_080491_", "_080492_", "_080493_",
          "_080494_", "_080495_", "_080496_", "_080497_", "_080498_",
          "_080499_", "_080500_", "_080501_", "_080502_", "_080503_",
          "_080504_", "_080505_", "_080506_", "_080507_", "_080508_",
          "_080509_", "_080510_", "_080511_", "_080512_", "_080513_",
          "_080514_", "_080515_", "_080516_", "_080517_", "_080518_",
          "_080519_", "_080520_", "_080521_", "_080522_", "_080523_",
          "_080524_", "_080525_", "_080526_", "_080527_", "_080528_",
          "_080529_", "_080530_", "_080531_", "_080532_", "_080534_",
          "_080535_", "_080536_", "_080537_", "_080538_", "_080539_",
          "_080540_", "_080541_", "_080542_", "_080543_", "_080544_",
          "_080545_", "_080546_", "_080547_", "_080548_", "_080549_",
          "_080550_", "_080551_", "_080552_", "_080557_", "_080558_",
          "_080559_", "_080560_", "_080561_", "_080563_", "_080565_",
          "_080566_", "_080568_", "_080569_", "_080570_", "_080591_",
          "_080592_", "_080593_", "_080594_", "_080595_", "_080596_",
          "_080597_", "_080598_", "_080599_", "_080600_", "_080601_",
          "_080602_", "_080603_", "_080604_", "_080605_", "_080606_",
          "_080607_", "_080608_", "_080609_", "_080610_", "_080611_",
          "_080612_", "_080613_", "_080614_", "_080615_", "_080616_",
          "_080617_", "_080618_", "_080619_", "_080620_", "_080621_",
          "_080622_", "_080623_", "_080624_", "_080625_", "_080626_",
          "_080627_", "_080628_", "_080629_", "_080630_", "_080631_",
          "_080632_", "_080633_", "_080634_", "_080635_", "_080636_",
          "_080637_", "_080638_", "_080639_", "_080640_", "_080641_",
          "_080642_", "_080643_", "_080644_", "_080645_", "_080646_",
          "_080647_", "_080648_", "_080649_", "_080650_", "_080651_",
          "_080652_", "_080653_", "_080654_", "_080655_", "_080656_",
          "_080657_", "_080658_", "_080659_", "_080660_", "_080661_",
          "_080662_", "_080663_", "_080664_", "_080665_", "_080666_",
          "_080667_", "_080668_", "_080669_", "_080670_", "_080671_",
          "_080672_", "_080673_", "_080674_", "_080675_", "_080676_",
          "_080677_", "_080678_", "_080679_", "_080680_", "_080681_",
          "_080682_", "_080683_", "_080684_", "_080685_", "_080686_",
          "_080687_", "_080688_", "_080689_", "_080690_", "_080691_",
          "_080692_", "_080693_", "_080694_", "_080695_", "_080696_",
          "_080697_", "_080698_", "_080699_", "_080700_", "_080701_",
          "_080702_", "_080703_", "_080704_", "_080705_", "_080706_",
          "_080707_", "_080708_", "_080709_", "_080710_", "_080711_",
          "_080712_", "_080713_", "_080714_", "_080715_", "_080716_",
          "_080717_", "_080718_", "_080719_", "_080720_", "_080721_",
          "_080722_", "_080723_", "_080724_", "_080725_", "_080726_",
          "_080727_", "_080728_", "_080729_", "_080730_", "_080731_",
          "_080732_", "_080733_", "_080745_", "_080746_", "_080747_",
          "_080748_", "_080749_", "_080750_", "_080751_", "_080752_",
          "_080753_", "_080754_", "_080755_", "_080756_", "_080765_",
          "_080788_", "_080789_", "_080791_", "_080817_", "_080819_",
          "_080821_", "_080822_", "_080823_", "_080824_", "_080825_",
          "_080826_", "_080827_", "_080828_", "_080829_", "_080830_",
          "_080831_", "_080834_", "_080835_", "_080836_", "_080839_",
          "_080841_", "_080842_", "_080843_", "_080844_", "_080845_",
          "_080846_", "_080847_", "_080848_", "_080849_", "_080850_",
          "_080851_", "_080852_", "_080853_", "_080854_", "_080855_",
          "_080856_", "_080857_", "_080859_", "_080860_", "_080861_",
          "_080862_", "_080863_", "_080864_", "_080865_", "_080866_",
          "_080867_", "_080868_", "_080869_", "_080870_", "_080871_",
          "_080872_", "_080873_", "_080874_", "_080875_", "_080876_",
          "_080877_", "_080878_", "_080879_", "_080880_", "_080881_",
          "_080882_", "_080883_", "_080884_", "_080885_", "_080886_",
          "_080887_", "_080888_", "_080889_", "_080890_", "_080891_",
          "_080892_", "_080893_", "_080894_", "_080895_", "_080896_",
          "_080897_", "_080898_", "_080899_", "_080900_", "_080901_",
          "_080902_", "_080903_", "_080904_", "_080905_", "_080906_",
          "_080907_", "_080908_", "_080909_", "_080910_", "_080911_",
          "_080912_", "_080984_", "_080986_", "_080987_", "_080988_",
          "_080989_", "_080990_", "_080991_", "_080992_", "_081004_",
          "_081005_", "_081006_", "_081007_", "_081008_", "_081009_",
          "_081010_", "_081011_", "_081016_", "_081038_", "fanout15383",
          "fanout15424", "fanout15425", "fanout15677", "fanout15701",
          "fanout15704", "fanout15736", "fanout15777", "fanout15837",
          "fanout15928", "fanout15954", "fanout16004", "fanout16013",
          "fanout16014", "fanout16020", "fanout16022", "fanout16023",
          "fanout16026", "fanout16027", "fanout16030", "fanout16032",
          "fanout17075", "fanout17135", "rebuffer10466", "rebuffer10469",
          "rebuffer10477", "rebuffer10654", "rebuffer10761", "rebuffer10770",
          "rebuffer10776", "rebuffer10779", "rebuffer10780", "rebuffer10866",
          "rebuffer10867", "rebuffer10868", "rebuffer10958", "rebuffer10959",
          "rebuffer10962", "rebuffer10963", "rebuffer10964", "rebuffer10968",
          "rebuffer10975", "rebuffer10976", "rebuffer10977", "rebuffer10984",
          "rebuffer10985", "rebuffer10987", "rebuffer10988", "rebuffer10989",
          "rebuffer10992", "rebuffer10993", "rebuffer10994", "rebuffer11000",
          "rebuffer11001", "rebuffer11003", "rebuffer11004", "rebuffer11005",
          "rebuffer11009", "rebuffer11010", "rebuffer11011", "rebuffer11012",
          "rebuffer11013", "rebuffer11015", "rebuffer11017", "rebuffer11019",
          "rebuffer11021", "rebuffer11022", "rebuffer11023", "rebuffer11024",
          "rebuffer11025", "rebuffer11026", "rebuffer11027", "rebuffer11029",
          "rebuffer11030", "rebuffer11032", "rebuffer11033", "rebuffer11034",
          "rebuffer11036", "rebuffer11037", "rebuffer11038", "rebuffer11039",
          "rebuffer11040", "rebuffer11041", "rebuffer11042", "rebuffer11043",
          "rebuffer11044", "rebuffer11046", "rebuffer11047", "rebuffer11048",
          "rebuffer11049", "rebuffer11051", "rebuffer11052", "rebuffer11054",
          "rebuffer11055", "rebuffer11056", "rebuffer11057", "rebuffer11058",
          "rebuffer11059", "rebuffer11060", "rebuffer11084", "rebuffer11085",
          "rebuffer11087", "rebuffer11090", "rebuffer11112", "rebuffer11113",
          "rebuffer11115", "rebuffer11129", "rebuffer11130", "rebuffer11131",
          "rebuffer11132", "rebuffer11134", "rebuffer11135", "rebuffer11137",
          "rebuffer11888", "rebuffer11943", "rebuffer11985", "rebuffer11986",
          "rebuffer12077", "rebuffer12101", "rebuffer12105", "rebuffer12106",
          "rebuffer12110", "rebuffer12112", "rebuffer12117", "rebuffer12118",
          "rebuffer12120", "rebuffer12132", "rebuffer12133", "rebuffer12733",
          "rebuffer12995", "rebuffer12996", "rebuffer12997", "rebuffer13030",
          "rebuffer13048", "rebuffer13049", "rebuffer13082", "rebuffer13091",
          "rebuffer13092", "rebuffer13097", "rebuffer13098", "rebuffer13099",
          "rebuffer13100", "rebuffer13101", "rebuffer13102", "rebuffer13103",
          "rebuffer13105", "rebuffer13107", "rebuffer13111", "rebuffer13133",
          "rebuffer13174", "rebuffer13177", "rebuffer13181", "rebuffer13183",
          "rebuffer13184", "rebuffer13237", "rebuffer13240", "rebuffer16125",
          "rebuffer16173", "rebuffer16174", "rebuffer16225", "rebuffer16226",
          "rebuffer16227", "rebuffer16228", "rebuffer16229", "rebuffer16230",
          "rebuffer16231", "rebuffer16232", "rebuffer16233", "rebuffer16270",
          "rebuffer16271", "rebuffer16272", "rebuffer16275", "rebuffer16276",
          "rebuffer16277", "rebuffer16284", "rebuffer16293", "rebuffer16294",
          "rebuffer16295", "rebuffer16354", "rebuffer16355", "rebuffer16356",
          "rebuffer16357", "rebuffer16358", "rebuffer16359", "rebuffer16360",
          "rebuffer16361", "rebuffer16362", "rebuffer4628", "rebuffer4629",
          "rebuffer5134", "rebuffer5440", "rebuffer5775", "rebuffer5776",
          "rebuffer5777", "rebuffer5778", "rebuffer5779", "rebuffer5780",
          "rebuffer6096", "rebuffer6097", "rebuffer6098", "rebuffer6099",
          "rebuffer6100", "rebuffer6101", "rebuffer6102", "rebuffer7759",
          "rebuffer7851", "rebuffer7852", "rebuffer7853", "rebuffer7904",
          "rebuffer7905", "rebuffer7906", "rebuffer7907", "rebuffer7908",
          "rebuffer8212", "rebuffer8214", "rebuffer8215", "rebuffer8226",
          "rebuffer8227", "rebuffer8229", "rebuffer8230", "rebuffer8231",
          "rebuffer8237", "rebuffer8435", "rebuffer8436", "rebuffer8438",
          "rebuffer8439", "rebuffer8440", "rebuffer8441", "rebuffer8442",
          "rebuffer8444", "rebuffer8445", "rebuffer8446", "rebuffer8719",
          "rebuffer8721", "rebuffer8722", "rebuffer8726", "rebuffer8727",
          "rebuffer8728", "rebuffer8729", "rebuffer8730", "rebuffer8732",
          "rebuffer8733", "rebuffer8734", "rebuffer8735", "rebuffer8736",
          "rebuffer8737", "rebuffer8738", "rebuffer8739", "rebuffer8741",
          "rebuffer8742", "rebuffer8752", "rebuffer9534"]
reason = "ECO 2 adds the pair_gap and far_down flops of u_align_a and u_align_b and the answer_owed and guard_left flops of u_tx_a and u_tx_b as new core_clk sinks, and removes the gates that fed only the inputs the patch drives from new logic and that nothing else reads"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Port budgets that the specification gives only by mode
# ------------------------------------------------------------------

# Every chain ends on a core flop, so in functional mode a scan output
# follows core_clk and takes the local port's budget.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 3.9]

# In scan mode the tester drives and observes every port on scan_clk with
# the scan ports' budget.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_rx*.wr_gray", "u_lane_rx*.rd_gray", "u_lane_rx*.overrun_flag",
          "u_tx_fifo_*.wr_gray", "u_tx_fifo_*.rd_gray"]
reason = "Gray pointers of the elastic buffers and transmit FIFOs, and the sticky overrun flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_rx*.mem", "u_tx_fifo_*.mem"]
to     = ["u_lane_rx*.rd_word", "u_tx_fifo_*.rd_word"]
reason = "FIFO entries, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "rx_rst_n*", "tx_rst_n"]
reason = "asynchronous resets, released through a two-stage synchronizer in every domain they clear"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow and the ECO script"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between clock roots in the scan chains"

# ------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------

# The kit's clock-gate and mux models drive their outputs only through
# specify paths, which Yosys drops, so these wrappers run as written.
[[mutants.keep]]
module = "clk_gate"
reason = "the kit cell's model drives its output only through specify delays"

[[mutants.keep]]
module = "clk_mux"
reason = "the kit cell's model drives its output only through specify delays"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# The kit's extra DRC rules run on one core and take over an hour on this
# 4.2 mm2 die; a release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The ECO leaves the grid as it is, so the supply feeds of release 1.0
# hold. make signoff generates them again from the ECO 2 layout, and they
# must equal the committed ones.
[power]
workload = "test=workload"

[[rebuilt]]
committed = "signoff/fsw.feeds.toml"
built     = "build/power/fsw_eco2.feeds.toml"

# The block's own share of the 2.5% per rail. The chip grid above takes the
# rest, since the two drops add.
[[goal]]
figure = "ir_drop_pct"
max    = 1.0

# ------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------

# The synthesized cones of the 1,028 register, clock-gate and macro inputs
# that change hold 6,142 gates and the 32 new flops, so the layout may add
# at most twice that.
[[goal]]
figure = "cells_added"
max    = 12348

# With the far end up, a side that lost alignment is aligned again within
# R + 212 cycles, 902 at the bench's round trip of 690 cycles
# (specification section 3.9).
[[goal]]
figure = "bench_max_realign_cycles"
max    = 902

# No ALIGN answer to a pair that the far end wrote while it was up, over
# every run
[[goal]]
figure = "bench_max_answers_to_up_pairs"
max    = 0

# No two ALIGN words of an up side closer than ALIGN_GUARD and no second
# IDLE word at the transmit pins, over every run
[[goal]]
figure = "bench_max_tx_rule_violations"
max    = 0

# ECO 1: a silent far end takes its link down within ALIGN_WATCH = 1,024
# cycles of the last link word read (specification section 3.6).
[[goal]]
figure = "bench_max_silent_detect_cycles"
max    = 1024

# ECO 1: the longest gap between link words of a healthy far end, in
# every run, stays within a third of ALIGN_WATCH (specification section
# 3.6).
[[goal]]
figure = "bench_max_healthy_gap_cycles"
max    = 341
