# Cells of release 1.0's final layout that the release 1.1 ECO removes, written by flow/eco1.tcl
[frozen]
except = [
  "_30846_",
  "_30847_",
  "_30848_",
  "_30852_",
  "_30853_",
  "_30858_",
  "_30860_",
  "_30861_",
  "_30862_",
  "_30865_",
  "_30866_",
  "_30867_",
  "_30870_",
  "_30871_",
  "_30872_",
  "_30873_",
  "_30874_",
  "_30875_",
  "_30876_",
  "_30877_",
  "_30878_",
  "_30879_",
  "_30880_",
  "_31348_",
  "_31349_",
  "_31350_",
  "_31351_",
  "_31352_",
  "_31353_",
  "_31354_",
  "_31355_",
  "_31356_",
  "_31357_",
  "_31359_",
  "_31360_",
  "_31361_",
  "_31362_",
  "_31363_",
  "_31364_",
  "_31365_",
  "_31366_",
  "_31367_",
  "_31369_",
  "_31370_",
  "_31371_",
  "_31372_",
  "_31373_",
  "_31568_",
  "_31576_",
  "_31578_",
  "_31583_",
  "_31589_",
  "_31600_",
  "_31605_",
  "_31606_",
  "_31607_",
  "_31612_",
  "_31613_",
  "_31614_",
  "_31615_",
  "_31616_",
  "_31617_",
  "_31618_",
  "_31619_",
  "_31623_",
  "_31624_",
  "_31625_",
  "_31628_",
  "_31630_",
  "_31632_",
  "_31633_",
  "_31634_",
  "_31635_",
  "_31638_",
  "_31639_",
  "_31640_",
  "_31642_",
  "_31643_",
  "_31645_",
  "_31647_",
  "_31649_",
  "_31652_",
  "_31653_",
  "_31654_",
  "_31655_",
  "_31656_",
  "_31657_",
  "_31658_",
  "_31659_",
  "_31660_",
  "_31661_",
  "_31662_",
  "_31663_",
  "_31664_",
  "_31665_",
  "_31666_",
  "_31746_",
  "_31747_",
  "_31748_",
  "_31749_",
  "_31750_",
  "_31751_",
  "_31753_",
  "_31755_",
  "_31758_",
  "_31759_",
  "_31760_",
  "_31761_",
  "_34910_",
  "_34911_",
  "_34912_",
  "_38035_",
  "_38037_",
  "_38039_",
  "_38040_",
  "_38041_",
  "_38042_",
  "_38047_",
  "_38050_",
  "_38051_",
  "_38052_",
  "_38053_",
  "_38054_",
  "_38055_",
  "_38056_",
  "_38057_",
  "_38058_",
  "_38059_",
  "_38060_",
  "_38061_",
  "_38062_",
  "_38063_",
  "_38064_",
  "_38065_",
  "_38066_",
  "_38067_",
  "_38068_",
  "_38069_",
  "_38070_",
  "_38071_",
  "_38072_",
  "_38073_",
  "_38074_",
  "_38075_",
  "_38076_",
  "_38077_",
  "_38078_",
  "_38079_",
  "_38080_",
  "_38081_",
  "_38082_",
  "_38083_",
  "_38084_",
  "_38085_",
  "_38086_",
  "_38087_",
  "_38088_",
  "_38089_",
  "_38090_",
  "_38091_",
  "_38092_",
  "_38093_",
  "_38094_",
  "_38095_",
  "_38096_",
  "_38097_",
  "_38098_",
  "_38099_",
  "_38100_",
  "_38101_",
  "_38102_",
  "_38103_",
  "_38104_",
  "_38105_",
  "_38106_",
  "_38107_",
  "_38108_",
  "_38109_",
  "_38110_",
  "_38111_",
  "_38112_",
  "_38113_",
  "_38114_",
  "_38115_",
  "_38116_",
  "_38117_",
  "_38118_",
  "_38119_",
  "_38120_",
  "_38121_",
  "_38122_",
  "_38123_",
  "_38124_",
  "_38125_",
  "_38126_",
  "_38127_",
  "_38128_",
  "_38129_",
  "_38130_",
  "_38131_",
  "_38132_",
  "_38133_",
  "_38134_",
  "_38135_",
  "_38136_",
  "_38137_",
  "_38138_",
  "_38139_",
  "_38140_",
  "_38141_",
  "_38142_",
  "_38143_",
  "_38144_",
  "_38145_",
  "_38146_",
  "_38147_",
  "_38148_",
  "_38149_",
  "_38151_",
  "_38152_",
  "_38154_",
  "_38155_",
  "_38156_",
  "_38157_",
  "_38158_",
  "_38159_",
  "_38160_",
  "_38161_",
  "_38162_",
  "_38163_",
  "_38164_",
  "_38165_",
  "_38166_",
  "_38167_",
  "_38168_",
  "_38169_",
  "_38170_",
  "_38171_",
  "_38172_",
  "_38173_",
  "_38174_",
  "_38175_",
  "_38176_",
  "_38177_",
  "_38178_",
  "_38179_",
  "_38180_",
  "_38181_",
  "_38182_",
  "_38183_",
  "_38184_",
  "_38185_",
  "_38186_",
  "_38187_",
  "_38188_",
  "_38189_",
  "_38190_",
  "_38191_",
  "_38192_",
  "_38193_",
  "_38194_",
  "_38195_",
  "_38196_",
  "_38197_",
  "_38198_",
  "_38199_",
  "_38200_",
  "_38201_",
  "_38202_",
  "_38203_",
  "_38204_",
  "_38205_",
  "_38206_",
  "_38207_",
  "_38208_",
  "_38209_",
  "_38210_",
  "_38211_",
  "_38212_",
  "_38213_",
  "_38214_",
  "_38215_",
  "_38216_",
  "_38217_",
  "_38218_",
  "_38219_",
  "_38220_",
  "_38221_",
  "_38222_",
  "_38223_",
  "_38224_",
  "_38225_",
  "_38227_",
  "_38228_",
  "_38230_",
  "_38231_",
  "_38232_",
  "_38233_",
  "_38234_",
  "_38235_",
  "_38236_",
  "_38237_",
  "_38238_",
  "_38239_",
  "_38240_",
  "_38241_",
  "_38242_",
  "_38243_",
  "_38244_",
  "_38245_",
  "_38246_",
  "_38247_",
  "_38248_",
  "_38249_",
  "_38250_",
  "_38251_",
  "_38252_",
  "_38253_",
  "_38254_",
  "_38255_",
  "_38256_",
  "_38257_",
  "_38258_",
  "_38259_",
  "_38260_",
  "_38261_",
  "_38262_",
  "_38263_",
  "_38264_",
  "_38265_",
  "_38266_",
  "_38267_",
  "_38268_",
  "_38269_",
  "_38270_",
  "_38271_",
  "_38272_",
  "_38273_",
  "_38274_",
  "_38275_",
  "_38276_",
  "_38277_",
  "_38278_",
  "_38279_",
  "_38280_",
  "_38281_",
  "_38283_",
  "_38284_",
  "_38285_",
  "_38286_",
  "_38287_",
  "_38288_",
  "_38289_",
  "_38290_",
  "_38291_",
  "_38292_",
  "_38293_",
  "_38294_",
  "_38295_",
  "_38296_",
  "_38297_",
  "_38298_",
  "_38299_",
  "_38300_",
  "_38301_",
  "_38302_",
  "_38303_",
  "_38305_",
  "_38306_",
  "_38307_",
  "_38308_",
  "_38309_",
  "_38310_",
  "_38311_",
  "_38312_",
  "_38313_",
  "_38314_",
  "_38315_",
  "_38316_",
  "_38317_",
  "_38318_",
  "_38319_",
  "_38320_",
  "_38321_",
  "_38322_",
  "_38323_",
  "_38324_",
  "_38325_",
  "_38326_",
  "_38328_",
  "_38329_",
  "_38330_",
  "_38331_",
  "_38332_",
  "_38333_",
  "_38334_",
  "_38335_",
  "_38336_",
  "_38337_",
  "_38338_",
  "_38339_",
  "_38340_",
  "_38341_",
  "_38342_",
  "_38343_",
  "_38344_",
  "_38345_",
  "_38346_",
  "_38347_",
  "_38348_",
  "_38349_",
  "_38350_",
  "_38351_",
  "_38352_",
  "_38353_",
  "_38570_",
  "_38571_",
  "_38573_",
  "_38574_",
  "_38575_",
  "_38576_",
  "_38578_",
  "_38580_",
  "_38582_",
  "_38584_",
  "_38585_",
  "_38586_",
  "_38587_",
  "_38588_",
  "_38589_",
  "_38590_",
  "_38591_",
  "_38592_",
  "_38593_",
  "_38594_",
  "_38595_",
  "_38596_",
  "_38597_",
  "_38598_",
  "_38599_",
  "_38600_",
  "_38601_",
  "_38602_",
  "_38603_",
  "_38604_",
  "_38608_",
  "_38609_",
  "_38610_",
  "_38611_",
  "_38612_",
  "_38613_",
  "_38614_",
  "_38615_",
  "_38616_",
  "_38617_",
  "_38619_",
  "_38620_",
  "_38621_",
  "_38622_",
  "_38623_",
  "_38624_",
  "_38625_",
  "_38626_",
  "_38627_",
  "_38628_",
  "_38629_",
  "_38630_",
  "_38631_",
  "_38632_",
  "_38633_",
  "_38634_",
  "_38635_",
  "_38636_",
  "_38637_",
  "_38638_",
  "_38639_",
  "_38640_",
  "_38641_",
  "_38642_",
  "_38643_",
  "_38644_",
  "_38645_",
  "_38646_",
  "_38648_",
  "_38649_",
  "_38650_",
  "_38651_",
  "_38652_",
  "_38653_",
  "_38654_",
  "_38655_",
  "_38656_",
  "_38657_",
  "_38658_",
  "_38659_",
  "_38660_",
  "_38661_",
  "_38662_",
  "_38663_",
  "_38664_",
  "_38665_",
  "_38666_",
  "_38667_",
  "_38668_",
  "_38669_",
  "_38670_",
  "_38671_",
  "_38672_",
  "_38673_",
  "_38674_",
  "_38675_",
  "_38676_",
  "_38677_",
  "_38678_",
  "_38679_",
  "_38682_",
  "_38683_",
  "_38684_",
  "_38685_",
  "_38686_",
  "_38687_",
  "_38688_",
  "_38689_",
  "_38690_",
  "_38691_",
  "_38692_",
  "_38693_",
  "_38694_",
  "_38695_",
  "_38696_",
  "_38697_",
  "_38698_",
  "_38699_",
  "_38700_",
  "_38701_",
  "_38702_",
  "_38703_",
  "_38704_",
  "_38705_",
  "_38706_",
  "_38707_",
  "_38708_",
  "_38709_",
  "_38710_",
  "_38711_",
  "_38712_",
  "_38713_",
  "_38714_",
  "_38715_",
  "_38716_",
  "_38717_",
  "_38718_",
  "_38719_",
  "_38720_",
  "_38721_",
  "_38722_",
  "_38723_",
  "_38724_",
  "_38725_",
  "_38726_",
  "_38727_",
  "_38728_",
  "_38729_",
  "_38730_",
  "_38731_",
  "_38733_",
  "_38734_",
  "_38736_",
  "_38737_",
  "_38738_",
  "_38739_",
  "_38740_",
  "_38741_",
  "_38742_",
  "_38743_",
  "_38744_",
  "_38745_",
  "_38746_",
  "_38747_",
  "_38748_",
  "_38749_",
  "_38750_",
  "_38751_",
  "_38752_",
  "_38753_",
  "_38754_",
  "_38755_",
  "_38756_",
  "_38757_",
  "_38758_",
  "_38759_",
  "_38760_",
  "_38761_",
  "_38763_",
  "_38764_",
  "_38765_",
  "_38766_",
  "_38767_",
  "_38768_",
  "_38769_",
  "_38770_",
  "_38771_",
  "_38772_",
  "_38773_",
  "_38774_",
  "_38775_",
  "_38776_",
  "_38777_",
  "_38778_",
  "_38779_",
  "_38780_",
  "_38781_",
  "_38782_",
  "_38783_",
  "_38784_",
  "_38785_",
  "_38786_",
  "_38787_",
  "_38788_",
  "_38790_",
  "_38791_",
  "_38792_",
  "_38793_",
  "_38794_",
  "_38795_",
  "_38796_",
  "_38797_",
  "_38798_",
  "_38799_",
  "_38800_",
  "_38801_",
  "_38802_",
  "_38803_",
  "_38804_",
  "_38805_",
  "_38806_",
  "_38807_",
  "_38808_",
  "_38809_",
  "_38810_",
  "_38811_",
  "_38813_",
  "_38814_",
  "_38815_",
  "_38816_",
  "_38819_",
  "_38820_",
  "_38821_",
  "_38822_",
  "_38823_",
  "_38824_",
  "_38825_",
  "_38826_",
  "_38827_",
  "_38828_",
  "_38829_",
  "_38830_",
  "_38831_",
  "_38832_",
  "_38833_",
  "_38834_",
  "_38835_",
  "_38836_",
  "_38837_",
  "_38838_",
  "_38839_",
  "_38840_",
  "_38841_",
  "_38842_",
  "_38843_",
  "_38844_",
  "_38845_",
  "_38846_",
  "_38847_",
  "_38848_",
  "_38849_",
  "_38850_",
  "_38851_",
  "_38852_",
  "_38853_",
  "_38854_",
  "_38855_",
  "_38856_",
  "_38857_",
  "_38858_",
  "_38859_",
  "_38860_",
  "_38861_",
  "_38862_",
  "_38863_",
  "_38864_",
  "_38865_",
  "_38866_",
  "_38867_",
  "_38868_",
  "_38869_",
  "_41496_",
  "_41497_",
  "_41498_",
  "_41499_",
  "_41500_",
  "_41501_",
  "_41502_",
  "_41503_",
  "_41544_",
  "_41545_",
  "_41546_",
  "_41548_",
  "_41549_",
  "_41550_",
  "_41551_",
  "_41552_",
  "_41553_",
  "_41554_",
  "_41555_",
  "_41556_",
  "_41557_",
  "_41558_",
  "_41559_",
  "_41560_",
  "_41561_",
  "_41562_",
  "_41563_",
  "_41564_",
  "_41565_",
  "_41566_",
  "_41567_",
  "_41568_",
  "_41569_",
  "_41570_",
  "_41571_",
  "_41572_",
  "_41573_",
  "_41574_",
  "_41575_",
  "_41576_",
  "_41577_",
  "_41578_",
  "_41579_",
  "_41580_",
  "_41581_",
  "_41582_",
  "_41583_",
  "_41584_",
  "_41585_",
  "_41985_",
  "_41986_",
  "_41987_",
  "_41989_",
  "_41991_",
  "_41992_",
  "_41994_",
  "_41995_",
  "_41999_",
  "_42000_",
  "_42001_",
  "_42002_",
  "_42003_",
  "_42004_",
  "_42005_",
  "_42006_",
  "_42007_",
  "_42168_",
  "_42169_",
  "_42170_",
  "_42171_",
  "_42172_",
  "_42183_",
  "_42185_",
  "_42186_",
  "_42187_",
  "_42188_",
  "_42189_",
  "_42190_",
  "_42191_",
  "_42192_",
  "_42193_",
  "_42194_",
  "_42195_",
  "_42196_",
  "_42197_",
  "_42198_",
  "_42199_",
  "_42200_",
  "_42275_",
  "_42276_",
  "_42277_",
  "_42278_",
  "_53596_",
  "_55564_",
  "_55565_",
  "_55566_",
  "_55567_",
  "_55568_",
  "_55570_",
  "_55571_",
  "_55572_",
  "_55574_",
  "_55575_",
  "_55576_",
  "_55577_",
  "_55578_",
  "_55579_",
  "_55580_",
  "_55581_",
  "_55582_",
  "_55937_",
  "_55944_",
  "_55947_",
  "fanout2291",
  "fanout2654",
  "fanout2792",
  "fanout2796",
  "fanout2797",
  "fanout8963",
  "fanout9056",
  "fanout9203",
  "fanout9204",
  "fanout9205",
  "fanout9206",
  "fanout9207",
  "fanout9298",
  "fanout9299",
  "fanout9300",
  "fanout9312",
  "fanout9313",
  "fanout9320",
  "fanout9322",
  "fanout9323",
  "load_slew2657",
  "rebuffer5969",
  "rebuffer6127",
  "rebuffer6128",
  "rebuffer6140",
  "rebuffer6142",
  "rebuffer6151",
  "rebuffer6152",
  "rebuffer6153",
  "rebuffer6254",
  "rebuffer6255",
  "rebuffer6289",
  "rebuffer6301",
  "rebuffer6307",
  "rebuffer6308",
  "rebuffer6309",
  "rebuffer6310",
  "rebuffer6322",
  "rebuffer6323",
  "rebuffer6324",
  "rebuffer6325",
  "rebuffer6326",
  "rebuffer6328",
  "rebuffer6329",
  "rebuffer6330",
  "rebuffer6331",
  "rebuffer6332",
  "rebuffer6333",
  "rebuffer6334",
  "rebuffer6335",
  "rebuffer6336",
  "rebuffer6337",
  "rebuffer6338",
  "rebuffer6339",
  "rebuffer6340",
  "rebuffer6341",
  "rebuffer6342",
  "rebuffer6343",
  "rebuffer6344",
  "rebuffer6345",
  "rebuffer6346",
  "rebuffer6347",
  "rebuffer6350",
  "rebuffer6351",
  "rebuffer6352",
  "rebuffer6353",
  "rebuffer6354",
  "remap6883",
  "remap6884",
  "remap6885",
  "remap6928",
  "remap6929",
  "remap6949",
  "remap6962",
  "remap7244",
  "remap7245",
  "u_core.u_ing_port.late_q$_DFF_PN0_",
  "u_core.u_ing_port.stall_edges\\[0\\]$_DFFE_PN0P_",
  "u_core.u_ing_port.stall_edges\\[1\\]$_DFFE_PN0P_",
  "u_core.u_ing_port.stall_edges\\[2\\]$_DFFE_PN0P_",
]
reason = "the old logic of the changed registers' input cones, and the registers that release 1.1 drops"
