# ports: driver and load of the neighbouring blocks
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# scan pins take 40% of the shift period each way, from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# kit memories, inside every lookup pipeline
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ts_rst_n"]
modes = ["func"]
reason = "outside pins, each through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.count_gray", "u_timebase.running"]
reason = "time base Gray code and run status, each bit through a two-flop synchronizer"

# scan
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_pipe[*].u_pipe.scan_in"]
modes = ["func"]
reason = "the tester holds the scan inputs in function, and in each block they reach only the scan input of a chain's first flop, which scan_en = 0 deselects"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan, and each chain's segment of top flops is stitched after global placement between its block's scan_out and the chain's scan_out port"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the core_clk flops of scan chain 0 and the ts_clk flops at its tail"

# descriptor bits that no function reads: F_CTL above the configuration tag,
# RX_ID, the NVMe opcode, the NVMe status and the reserved bits, in each slot
[[allow]]
what = "unread_input"
names = [
  "desc_data[64]", "desc_data[65]", "desc_data[66]", "desc_data[67]", "desc_data[68]", "desc_data[69]", "desc_data[70]", "desc_data[71]",
  "desc_data[72]", "desc_data[73]", "desc_data[74]", "desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]",
  "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]",
  "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]",
  "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]",
  "desc_data[152]", "desc_data[153]", "desc_data[154]", "desc_data[155]", "desc_data[156]", "desc_data[157]", "desc_data[158]", "desc_data[159]",
  "desc_data[160]", "desc_data[161]", "desc_data[162]", "desc_data[163]", "desc_data[164]", "desc_data[165]", "desc_data[166]", "desc_data[167]",
  "desc_data[206]", "desc_data[207]", "desc_data[208]", "desc_data[209]", "desc_data[210]", "desc_data[211]", "desc_data[212]", "desc_data[213]",
  "desc_data[214]", "desc_data[215]", "desc_data[216]", "desc_data[217]", "desc_data[218]", "desc_data[219]", "desc_data[220]", "desc_data[221]",
  "desc_data[222]", "desc_data[223]", "desc_data[224]", "desc_data[225]", "desc_data[226]", "desc_data[227]", "desc_data[228]", "desc_data[229]",
  "desc_data[230]", "desc_data[231]", "desc_data[232]", "desc_data[233]", "desc_data[234]", "desc_data[235]", "desc_data[236]", "desc_data[237]",
  "desc_data[238]", "desc_data[239]", "desc_data[240]", "desc_data[241]", "desc_data[242]", "desc_data[243]", "desc_data[244]", "desc_data[245]",
  "desc_data[246]", "desc_data[247]", "desc_data[248]", "desc_data[249]", "desc_data[250]", "desc_data[251]", "desc_data[252]", "desc_data[253]",
  "desc_data[254]", "desc_data[255]", "desc_data[320]", "desc_data[321]", "desc_data[322]", "desc_data[323]", "desc_data[324]", "desc_data[325]",
  "desc_data[326]", "desc_data[327]", "desc_data[328]", "desc_data[329]", "desc_data[330]", "desc_data[331]", "desc_data[332]", "desc_data[333]",
  "desc_data[334]", "desc_data[335]", "desc_data[352]", "desc_data[353]", "desc_data[354]", "desc_data[355]", "desc_data[356]", "desc_data[357]",
  "desc_data[358]", "desc_data[359]", "desc_data[360]", "desc_data[361]", "desc_data[362]", "desc_data[363]", "desc_data[364]", "desc_data[365]",
  "desc_data[366]", "desc_data[367]", "desc_data[368]", "desc_data[369]", "desc_data[370]", "desc_data[371]", "desc_data[372]", "desc_data[373]",
  "desc_data[374]", "desc_data[375]", "desc_data[408]", "desc_data[409]", "desc_data[410]", "desc_data[411]", "desc_data[412]", "desc_data[413]",
  "desc_data[414]", "desc_data[415]", "desc_data[416]", "desc_data[417]", "desc_data[418]", "desc_data[419]", "desc_data[420]", "desc_data[421]",
  "desc_data[422]", "desc_data[423]", "desc_data[462]", "desc_data[463]", "desc_data[464]", "desc_data[465]", "desc_data[466]", "desc_data[467]",
  "desc_data[468]", "desc_data[469]", "desc_data[470]", "desc_data[471]", "desc_data[472]", "desc_data[473]", "desc_data[474]", "desc_data[475]",
  "desc_data[476]", "desc_data[477]", "desc_data[478]", "desc_data[479]", "desc_data[480]", "desc_data[481]", "desc_data[482]", "desc_data[483]",
  "desc_data[484]", "desc_data[485]", "desc_data[486]", "desc_data[487]", "desc_data[488]", "desc_data[489]", "desc_data[490]", "desc_data[491]",
  "desc_data[492]", "desc_data[493]", "desc_data[494]", "desc_data[495]", "desc_data[496]", "desc_data[497]", "desc_data[498]", "desc_data[499]",
  "desc_data[500]", "desc_data[501]", "desc_data[502]", "desc_data[503]", "desc_data[504]", "desc_data[505]", "desc_data[506]", "desc_data[507]",
  "desc_data[508]", "desc_data[509]", "desc_data[510]", "desc_data[511]", "desc_data[576]", "desc_data[577]", "desc_data[578]", "desc_data[579]",
  "desc_data[580]", "desc_data[581]", "desc_data[582]", "desc_data[583]", "desc_data[584]", "desc_data[585]", "desc_data[586]", "desc_data[587]",
  "desc_data[588]", "desc_data[589]", "desc_data[590]", "desc_data[591]", "desc_data[608]", "desc_data[609]", "desc_data[610]", "desc_data[611]",
  "desc_data[612]", "desc_data[613]", "desc_data[614]", "desc_data[615]", "desc_data[616]", "desc_data[617]", "desc_data[618]", "desc_data[619]",
  "desc_data[620]", "desc_data[621]", "desc_data[622]", "desc_data[623]", "desc_data[624]", "desc_data[625]", "desc_data[626]", "desc_data[627]",
  "desc_data[628]", "desc_data[629]", "desc_data[630]", "desc_data[631]", "desc_data[664]", "desc_data[665]", "desc_data[666]", "desc_data[667]",
  "desc_data[668]", "desc_data[669]", "desc_data[670]", "desc_data[671]", "desc_data[672]", "desc_data[673]", "desc_data[674]", "desc_data[675]",
  "desc_data[676]", "desc_data[677]", "desc_data[678]", "desc_data[679]", "desc_data[718]", "desc_data[719]", "desc_data[720]", "desc_data[721]",
  "desc_data[722]", "desc_data[723]", "desc_data[724]", "desc_data[725]", "desc_data[726]", "desc_data[727]", "desc_data[728]", "desc_data[729]",
  "desc_data[730]", "desc_data[731]", "desc_data[732]", "desc_data[733]", "desc_data[734]", "desc_data[735]", "desc_data[736]", "desc_data[737]",
  "desc_data[738]", "desc_data[739]", "desc_data[740]", "desc_data[741]", "desc_data[742]", "desc_data[743]", "desc_data[744]", "desc_data[745]",
  "desc_data[746]", "desc_data[747]", "desc_data[748]", "desc_data[749]", "desc_data[750]", "desc_data[751]", "desc_data[752]", "desc_data[753]",
  "desc_data[754]", "desc_data[755]", "desc_data[756]", "desc_data[757]", "desc_data[758]", "desc_data[759]", "desc_data[760]", "desc_data[761]",
  "desc_data[762]", "desc_data[763]", "desc_data[764]", "desc_data[765]", "desc_data[766]", "desc_data[767]", "desc_data[832]", "desc_data[833]",
  "desc_data[834]", "desc_data[835]", "desc_data[836]", "desc_data[837]", "desc_data[838]", "desc_data[839]", "desc_data[840]", "desc_data[841]",
  "desc_data[842]", "desc_data[843]", "desc_data[844]", "desc_data[845]", "desc_data[846]", "desc_data[847]", "desc_data[864]", "desc_data[865]",
  "desc_data[866]", "desc_data[867]", "desc_data[868]", "desc_data[869]", "desc_data[870]", "desc_data[871]", "desc_data[872]", "desc_data[873]",
  "desc_data[874]", "desc_data[875]", "desc_data[876]", "desc_data[877]", "desc_data[878]", "desc_data[879]", "desc_data[880]", "desc_data[881]",
  "desc_data[882]", "desc_data[883]", "desc_data[884]", "desc_data[885]", "desc_data[886]", "desc_data[887]", "desc_data[920]", "desc_data[921]",
  "desc_data[922]", "desc_data[923]", "desc_data[924]", "desc_data[925]", "desc_data[926]", "desc_data[927]", "desc_data[928]", "desc_data[929]",
  "desc_data[930]", "desc_data[931]", "desc_data[932]", "desc_data[933]", "desc_data[934]", "desc_data[935]", "desc_data[974]", "desc_data[975]",
  "desc_data[976]", "desc_data[977]", "desc_data[978]", "desc_data[979]", "desc_data[980]", "desc_data[981]", "desc_data[982]", "desc_data[983]",
  "desc_data[984]", "desc_data[985]", "desc_data[986]", "desc_data[987]", "desc_data[988]", "desc_data[989]", "desc_data[990]", "desc_data[991]",
  "desc_data[992]", "desc_data[993]", "desc_data[994]", "desc_data[995]", "desc_data[996]", "desc_data[997]", "desc_data[998]", "desc_data[999]",
  "desc_data[1000]", "desc_data[1001]", "desc_data[1002]", "desc_data[1003]", "desc_data[1004]", "desc_data[1005]", "desc_data[1006]", "desc_data[1007]",
  "desc_data[1008]", "desc_data[1009]", "desc_data[1010]", "desc_data[1011]", "desc_data[1012]", "desc_data[1013]", "desc_data[1014]", "desc_data[1015]",
  "desc_data[1016]", "desc_data[1017]", "desc_data[1018]", "desc_data[1019]", "desc_data[1020]", "desc_data[1021]", "desc_data[1022]", "desc_data[1023]",
]
reason = "the interface specification lists these descriptor fields as not used by the block"
