VERSION 5.8 ;
DESIGN ivtc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 410720 ) ;
ROW ROW_0 unithd 10000 10880 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10000 13600 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10000 16320 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10000 19040 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 10000 21760 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 10000 24480 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 10000 27200 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 10000 29920 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 10000 32640 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 10000 35360 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 10000 38080 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 10000 40800 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 10000 43520 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 10000 46240 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_14 unithd 10000 48960 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_15 unithd 10000 51680 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_16 unithd 10000 54400 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_17 unithd 10000 57120 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_18 unithd 10000 59840 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_19 unithd 10000 62560 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_20 unithd 10000 65280 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_21 unithd 10000 68000 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_22 unithd 10000 70720 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_23 unithd 10000 73440 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_24 unithd 10000 76160 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_25 unithd 10000 78880 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_26 unithd 10000 81600 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_27 unithd 10000 84320 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_28 unithd 10000 87040 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_29 unithd 10000 89760 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_30 unithd 10000 92480 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_31 unithd 10000 95200 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_32 unithd 10000 97920 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_33 unithd 10000 100640 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_34 unithd 10000 103360 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_35 unithd 10000 106080 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_36 unithd 10000 108800 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_37 unithd 10000 111520 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_38 unithd 10000 114240 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_39 unithd 10000 116960 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_40 unithd 10000 119680 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_41 unithd 10000 122400 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_42 unithd 10000 125120 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_43 unithd 10000 127840 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_44 unithd 10000 130560 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_45 unithd 10000 133280 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_46 unithd 10000 136000 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_47 unithd 10000 138720 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_48 unithd 10000 141440 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_49 unithd 10000 144160 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_50 unithd 10000 146880 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_51 unithd 10000 149600 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_52 unithd 10000 152320 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_53 unithd 10000 155040 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_54 unithd 10000 157760 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_55 unithd 10000 160480 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_56 unithd 10000 163200 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_57 unithd 10000 165920 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_58 unithd 10000 168640 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_59 unithd 10000 171360 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_60 unithd 10000 174080 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_61 unithd 10000 176800 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_62 unithd 10000 179520 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_63 unithd 10000 182240 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_64 unithd 10000 184960 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_65 unithd 10000 187680 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_66 unithd 10000 190400 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_67 unithd 10000 193120 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_68 unithd 10000 195840 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_69 unithd 10000 198560 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_70 unithd 10000 201280 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_71 unithd 10000 204000 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_72 unithd 10000 206720 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_73 unithd 10000 209440 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_74 unithd 10000 212160 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_75 unithd 10000 214880 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_76 unithd 10000 217600 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_77 unithd 10000 220320 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_78 unithd 10000 223040 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_79 unithd 10000 225760 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_80 unithd 10000 228480 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_81 unithd 10000 231200 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_82 unithd 10000 233920 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_83 unithd 10000 236640 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_84 unithd 10000 239360 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_85 unithd 10000 242080 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_86 unithd 10000 244800 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_87 unithd 10000 247520 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_88 unithd 10000 250240 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_89 unithd 10000 252960 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_90 unithd 10000 255680 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_91 unithd 10000 258400 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_92 unithd 10000 261120 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_93 unithd 10000 263840 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_94 unithd 10000 266560 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_95 unithd 10000 269280 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_96 unithd 10000 272000 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_97 unithd 10000 274720 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_98 unithd 10000 277440 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_99 unithd 10000 280160 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_100 unithd 10000 282880 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_101 unithd 10000 285600 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_102 unithd 10000 288320 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_103 unithd 10000 291040 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_104 unithd 10000 293760 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_105 unithd 10000 296480 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_106 unithd 10000 299200 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_107 unithd 10000 301920 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_108 unithd 10000 304640 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_109 unithd 10000 307360 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_110 unithd 10000 310080 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_111 unithd 10000 312800 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_112 unithd 10000 315520 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_113 unithd 10000 318240 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_114 unithd 10000 320960 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_115 unithd 10000 323680 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_116 unithd 10000 326400 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_117 unithd 10000 329120 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_118 unithd 10000 331840 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_119 unithd 10000 334560 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_120 unithd 10000 337280 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_121 unithd 10000 340000 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_122 unithd 10000 342720 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_123 unithd 10000 345440 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_124 unithd 10000 348160 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_125 unithd 10000 350880 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_126 unithd 10000 353600 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_127 unithd 10000 356320 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_128 unithd 10000 359040 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_129 unithd 10000 361760 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_130 unithd 10000 364480 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_131 unithd 10000 367200 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_132 unithd 10000 369920 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_133 unithd 10000 372640 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_134 unithd 10000 375360 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_135 unithd 10000 378080 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_136 unithd 10000 380800 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_137 unithd 10000 383520 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_138 unithd 10000 386240 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_139 unithd 10000 388960 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_140 unithd 10000 391680 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_141 unithd 10000 394400 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_142 unithd 10000 397120 FS DO 100 BY 1 STEP 460 0 ;
SPECIALNETS 2 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 20000 10880 ) ( 20000 399840 ) ;
    - VSS ( * VGND ) + USE GROUND
      + ROUTED met4 1600 + SHAPE STRIPE ( 40000 10880 ) ( 40000 399840 ) ;
END SPECIALNETS
END DESIGN
