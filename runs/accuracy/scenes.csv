scene,seed,map,order,delay,estimate,error,hit,rms_bandwidth_mhz,f_equiv,crb_sigma
0,10000,14,5,616.70372,616.64844,-0.05528,1,8.659,0.9764,0.03993
1,10001,26,3,742.52490,742.44922,-0.07568,1,8.500,0.9585,0.04067
2,10002,20,5,455.02313,455.05469,+0.03156,1,7.825,0.8824,0.04418
3,10003,17,3,650.98360,650.97266,-0.01095,1,7.379,0.8320,0.04685
4,10004,17,3,649.91370,649.91797,+0.00427,1,7.912,0.8922,0.04370
5,10005,13,5,196.44349,196.44922,+0.00573,1,8.394,0.9466,0.04118
6,10006,11,3,528.93400,528.88672,-0.04728,1,8.538,0.9628,0.04049
7,10007,29,5,409.19942,409.14062,-0.05879,1,8.350,0.9416,0.04140
8,10008,14,5,434.24205,434.23438,-0.00767,1,8.574,0.9668,0.04032
9,10009,27,3,222.60664,222.62891,+0.02226,1,8.385,0.9455,0.04123
10,10010,24,3,564.58537,564.59375,+0.00838,1,8.551,0.9642,0.04043
11,10011,19,3,427.49972,427.52344,+0.02372,1,8.461,0.9540,0.04086
12,10012,31,5,230.82312,230.78516,-0.03797,1,8.265,0.9320,0.04183
13,10013,9,3,654.35715,654.27344,-0.08371,1,8.168,0.9211,0.04232
14,10014,26,3,604.23931,604.22266,-0.01665,1,7.123,0.8032,0.04854
15,10015,16,3,300.73350,300.69531,-0.03819,1,8.269,0.9325,0.04181
16,10016,28,5,289.34410,289.37109,+0.02699,1,8.492,0.9576,0.04071
17,10017,3,3,437.82182,437.82422,+0.00239,1,8.050,0.9077,0.04295
18,10018,3,3,371.67808,371.80078,+0.12270,0,8.305,0.9365,0.04163
19,10019,26,3,189.26651,189.28125,+0.01474,1,8.114,0.9150,0.04261
20,10020,6,5,796.07403,796.12109,+0.04707,1,7.972,0.8990,0.04337
21,10021,22,5,680.91250,680.93750,+0.02500,1,7.502,0.8459,0.04608
22,10022,18,3,281.54303,281.49609,-0.04694,1,8.057,0.9085,0.04291
23,10023,25,3,522.00599,522.00781,+0.00182,1,8.700,0.9811,0.03974
24,10024,18,3,616.36618,616.40234,+0.03617,1,8.459,0.9538,0.04087
25,10025,30,5,618.12062,618.17188,+0.05125,1,8.272,0.9328,0.04179
26,10026,17,3,466.20680,466.21094,+0.00414,1,8.523,0.9610,0.04057
27,10027,23,5,494.72572,494.71094,-0.01478,1,8.490,0.9574,0.04072
28,10028,29,5,190.17311,190.14453,-0.02857,1,8.246,0.9298,0.04193
29,10029,19,3,658.71503,658.71094,-0.00409,1,8.546,0.9636,0.04046
30,10030,27,3,822.46366,822.40625,-0.05741,1,8.608,0.9707,0.04016
31,10031,13,5,180.32083,180.33594,+0.01510,1,8.403,0.9476,0.04114
32,10032,26,3,375.75883,375.76562,+0.00680,1,8.269,0.9325,0.04181
33,10033,8,3,265.12843,265.08203,-0.04639,1,7.978,0.8996,0.04334
34,10034,17,3,456.48261,456.55078,+0.06817,1,8.453,0.9532,0.04090
35,10035,30,5,717.35339,717.43750,+0.08411,1,8.501,0.9587,0.04067
36,10036,10,3,309.24301,309.22656,-0.01645,1,8.039,0.9065,0.04301
37,10037,19,3,343.92119,343.90234,-0.01885,1,8.537,0.9626,0.04050
38,10038,3,3,738.26118,738.25781,-0.00336,1,7.831,0.8831,0.04415
39,10039,24,3,638.92441,639.00391,+0.07950,1,8.523,0.9611,0.04056
40,10040,9,3,248.69068,248.67969,-0.01099,1,8.589,0.9686,0.04025
41,10041,26,3,436.38484,436.39453,+0.00969,1,7.928,0.8940,0.04361
42,10042,9,3,553.39189,553.39453,+0.00265,1,8.539,0.9628,0.04049
43,10043,17,3,169.73072,169.73828,+0.00756,1,8.599,0.9696,0.04021
44,10044,30,5,551.35575,551.31250,-0.04325,1,8.339,0.9404,0.04146
45,10045,29,5,740.47798,740.49609,+0.01811,1,8.218,0.9266,0.04207
46,10046,23,5,677.57008,677.56250,-0.00758,1,7.813,0.8810,0.04425
47,10047,0,3,654.45056,654.50000,+0.04944,1,8.499,0.9584,0.04068
48,10048,21,5,511.22290,511.16797,-0.05493,1,8.252,0.9305,0.04190
49,10049,8,3,817.39302,817.35938,-0.03365,1,8.619,0.9719,0.04011
50,10050,25,3,302.04026,302.14453,+0.10428,0,8.220,0.9269,0.04206
51,10051,30,5,614.93147,614.92578,-0.00568,1,8.119,0.9155,0.04258
52,10052,26,3,691.16481,691.14844,-0.01637,1,8.205,0.9253,0.04213
53,10053,18,3,439.41002,439.43359,+0.02357,1,8.508,0.9594,0.04063
54,10054,25,3,521.10877,521.09375,-0.01502,1,8.562,0.9655,0.04038
55,10055,30,5,423.93313,423.95312,+0.02000,1,8.452,0.9531,0.04090
56,10056,16,3,620.76531,620.81250,+0.04719,1,8.418,0.9492,0.04107
57,10057,1,3,554.36782,554.39453,+0.02671,1,8.578,0.9673,0.04030
58,10058,10,3,231.63490,231.60547,-0.02943,1,8.529,0.9618,0.04053
59,10059,3,3,172.99016,172.98047,-0.00969,1,8.568,0.9662,0.04035
60,10060,16,3,478.23594,478.25000,+0.01406,1,8.592,0.9689,0.04024
61,10061,16,3,769.93981,769.92188,-0.01793,1,7.703,0.8686,0.04488
62,10062,16,3,616.93282,616.94531,+0.01250,1,7.072,0.7975,0.04888
63,10063,24,3,611.93024,611.88281,-0.04743,1,8.538,0.9627,0.04049
64,10064,17,3,267.00837,267.06641,+0.05803,1,8.280,0.9337,0.04175
65,10065,27,3,94.08053,94.01562,-0.06491,1,8.596,0.9694,0.04022
66,10066,28,5,537.83813,537.84766,+0.00952,1,8.369,0.9438,0.04131
67,10067,12,5,625.70261,625.78516,+0.08254,1,8.421,0.9495,0.04106
68,10068,22,5,433.53766,433.55859,+0.02093,1,8.382,0.9452,0.04125
69,10069,11,3,129.58246,129.64453,+0.06207,1,8.508,0.9594,0.04063
70,10070,20,5,266.70292,266.73828,+0.03536,1,8.425,0.9500,0.04104
71,10071,31,5,388.04700,388.01172,-0.03528,1,8.417,0.9492,0.04107
72,10072,8,3,383.75031,383.78516,+0.03484,1,8.564,0.9657,0.04037
73,10073,5,5,510.07719,510.04688,-0.03031,1,8.568,0.9662,0.04035
74,10074,16,3,487.16369,487.18359,+0.01990,1,8.486,0.9569,0.04074
75,10075,19,3,763.94683,763.92578,-0.02105,1,7.093,0.7999,0.04874
76,10076,24,3,483.51436,483.52344,+0.00908,1,8.517,0.9605,0.04059
77,10077,24,3,465.74740,465.82422,+0.07681,1,8.473,0.9555,0.04080
78,10078,8,3,497.52003,497.42578,-0.09425,1,8.539,0.9629,0.04049
79,10079,26,3,255.19334,255.24219,+0.04885,1,8.274,0.9330,0.04179
80,10080,25,3,445.20463,445.22656,+0.02193,1,8.445,0.9523,0.04094
81,10081,14,5,516.19888,516.21484,+0.01596,1,8.015,0.9038,0.04314
82,10082,26,3,528.93720,528.92188,-0.01533,1,8.470,0.9551,0.04082
83,10083,25,3,610.94108,611.00000,+0.05892,1,7.600,0.8571,0.04549
84,10084,16,3,255.55004,255.57422,+0.02418,1,8.481,0.9564,0.04076
85,10085,19,3,803.07518,803.12500,+0.04982,1,8.534,0.9623,0.04051
86,10086,11,3,312.80489,312.81250,+0.00761,1,8.543,0.9633,0.04047
87,10087,17,3,558.50987,558.46875,-0.04112,1,8.627,0.9728,0.04007
88,10088,24,3,541.00186,540.91406,-0.08780,1,8.496,0.9580,0.04069
89,10089,7,5,385.82195,385.80859,-0.01336,1,7.843,0.8844,0.04408
90,10090,27,3,563.10852,563.12500,+0.01648,1,8.458,0.9537,0.04088
91,10091,24,3,175.42253,175.46875,+0.04622,1,8.417,0.9491,0.04108
92,10092,5,5,595.22553,595.19531,-0.03021,1,8.325,0.9387,0.04153
93,10093,25,3,191.38680,191.44141,+0.05461,1,7.707,0.8691,0.04486
94,10094,2,3,680.85295,680.77734,-0.07561,1,7.253,0.8178,0.04767
95,10095,9,3,639.55102,639.53125,-0.01977,1,8.443,0.9521,0.04095
96,10096,4,5,864.58094,864.53906,-0.04188,1,8.438,0.9515,0.04097
97,10097,23,5,463.92602,463.89844,-0.02758,1,8.477,0.9558,0.04079
98,10098,22,5,300.35251,300.29688,-0.05563,1,8.394,0.9466,0.04119
99,10099,9,3,433.11790,433.19922,+0.08132,1,7.596,0.8566,0.04551
100,10100,11,3,525.19234,525.13672,-0.05562,1,8.416,0.9490,0.04108
101,10101,15,5,280.12839,280.12500,-0.00339,1,7.943,0.8957,0.04352
102,10102,8,3,316.75844,316.77734,+0.01890,1,8.536,0.9626,0.04050
103,10103,17,3,262.94712,262.92188,-0.02524,1,8.186,0.9231,0.04223
104,10104,25,3,324.38919,324.46094,+0.07175,1,7.565,0.8530,0.04570
105,10105,1,3,446.92516,446.89844,-0.02673,1,8.328,0.9391,0.04151
106,10106,18,3,266.40248,266.42188,+0.01940,1,7.369,0.8309,0.04692
107,10107,26,3,413.05037,413.05859,+0.00822,1,8.451,0.9529,0.04091
108,10108,30,5,756.44081,756.44531,+0.00450,1,8.417,0.9491,0.04107
109,10109,3,3,334.70698,334.69922,-0.00777,1,7.711,0.8695,0.04483
110,10110,0,3,811.80178,811.79688,-0.00491,1,8.376,0.9445,0.04128
111,10111,31,5,504.37631,504.35547,-0.02084,1,8.441,0.9518,0.04096
112,10112,29,5,169.44966,169.42578,-0.02388,1,8.537,0.9626,0.04050
113,10113,21,5,659.13026,659.05469,-0.07558,1,7.875,0.8880,0.04390
114,10114,24,3,113.76287,113.72656,-0.03631,1,8.540,0.9630,0.04048
115,10115,23,5,243.29928,243.29297,-0.00631,1,8.404,0.9476,0.04114
116,10116,28,5,729.73124,729.69141,-0.03983,1,7.954,0.8969,0.04347
117,10117,27,3,370.35383,370.42578,+0.07195,1,8.433,0.9509,0.04100
118,10118,4,5,648.47025,648.45312,-0.01713,1,8.449,0.9527,0.04092
119,10119,31,5,527.90018,527.89453,-0.00564,1,7.732,0.8719,0.04471
120,10120,1,3,426.14859,426.07812,-0.07046,1,8.613,0.9712,0.04014
121,10121,4,5,200.89095,200.92969,+0.03874,1,8.448,0.9526,0.04092
122,10122,1,3,180.55292,180.55469,+0.00176,1,8.541,0.9631,0.04048
123,10123,24,3,550.52316,550.44141,-0.08175,1,8.576,0.9670,0.04031
124,10124,5,5,423.93335,423.98438,+0.05102,1,8.164,0.9206,0.04235
125,10125,16,3,268.41728,268.42578,+0.00850,1,8.496,0.9580,0.04069
126,10126,6,5,465.76169,465.80078,+0.03910,1,8.462,0.9542,0.04086
127,10127,24,3,349.99391,350.03516,+0.04125,1,8.052,0.9080,0.04294
128,10128,27,3,209.49292,209.41797,-0.07495,1,8.505,0.9591,0.04065
129,10129,13,5,235.16953,235.21875,+0.04922,1,8.395,0.9467,0.04118
130,10130,16,3,373.72957,373.67578,-0.05379,1,8.582,0.9677,0.04029
131,10131,4,5,522.01716,522.05078,+0.03362,1,8.465,0.9545,0.04084
132,10132,20,5,349.69843,349.74609,+0.04766,1,7.904,0.8913,0.04374
133,10133,29,5,505.79306,505.75391,-0.03915,1,8.464,0.9545,0.04085
134,10134,5,5,286.31939,286.34766,+0.02826,1,7.624,0.8597,0.04535
135,10135,24,3,750.79064,750.72266,-0.06798,1,8.593,0.9690,0.04023
136,10136,0,3,209.00534,208.96875,-0.03659,1,8.602,0.9700,0.04019
137,10137,28,5,602.08341,602.07812,-0.00529,1,8.253,0.9307,0.04189
138,10138,12,5,316.90461,316.88281,-0.02180,1,8.538,0.9628,0.04049
139,10139,10,3,840.53777,840.59375,+0.05598,1,8.474,0.9555,0.04080
140,10140,30,5,458.28499,458.22656,-0.05843,1,8.159,0.9201,0.04237
141,10141,19,3,593.34601,593.32812,-0.01789,1,7.744,0.8732,0.04465
142,10142,20,5,573.55323,573.58594,+0.03271,1,8.464,0.9545,0.04084
143,10143,24,3,341.94004,341.93359,-0.00645,1,8.496,0.9581,0.04069
144,10144,3,3,644.38671,644.38281,-0.00390,1,8.474,0.9555,0.04080
145,10145,11,3,174.99120,175.01172,+0.02052,1,8.583,0.9678,0.04028
146,10146,30,5,610.74766,610.80078,+0.05312,1,8.439,0.9516,0.04097
147,10147,2,3,655.63830,655.72266,+0.08435,1,7.676,0.8656,0.04504
148,10148,0,3,538.94855,538.96875,+0.02020,1,8.513,0.9600,0.04061
149,10149,24,3,561.62956,561.69531,+0.06575,1,8.466,0.9546,0.04084
150,10150,26,3,455.58207,455.51172,-0.07035,1,7.346,0.8284,0.04706
151,10151,13,5,779.95256,779.93750,-0.01506,1,8.448,0.9526,0.04092
152,10152,27,3,297.13787,297.16016,+0.02228,1,8.181,0.9225,0.04226
153,10153,28,5,320.45436,320.50781,+0.05345,1,8.414,0.9488,0.04109
154,10154,15,5,367.35386,367.38672,+0.03286,1,8.417,0.9492,0.04107
155,10155,0,3,604.85990,604.86328,+0.00338,1,8.591,0.9688,0.04024
156,10156,28,5,410.86550,410.90625,+0.04075,1,8.564,0.9657,0.04037
157,10157,11,3,595.50177,595.55469,+0.05292,1,8.496,0.9581,0.04069
158,10158,31,5,551.23437,551.21875,-0.01562,1,8.378,0.9447,0.04127
159,10159,8,3,532.02357,531.95703,-0.06654,1,8.504,0.9589,0.04066
160,10160,1,3,433.60674,433.67188,+0.06513,1,7.837,0.8837,0.04412
161,10161,14,5,527.47843,527.48828,+0.00985,1,8.411,0.9485,0.04110
162,10162,2,3,521.24359,521.29688,+0.05329,1,7.516,0.8476,0.04600
163,10163,9,3,449.36779,449.39453,+0.02674,1,8.536,0.9626,0.04050
164,10164,16,3,829.12861,829.14062,+0.01201,1,7.046,0.7945,0.04907
165,10165,26,3,214.30242,214.35156,+0.04914,1,8.601,0.9699,0.04019
166,10166,13,5,290.24755,290.22656,-0.02099,1,8.364,0.9431,0.04134
167,10167,9,3,581.84870,581.82422,-0.02448,1,7.855,0.8858,0.04401
168,10168,21,5,360.22005,360.24219,+0.02214,1,8.106,0.9141,0.04265
169,10169,16,3,456.48244,456.49219,+0.00975,1,8.575,0.9669,0.04032
170,10170,20,5,421.97827,421.92578,-0.05249,1,8.191,0.9236,0.04221
171,10171,27,3,759.94223,759.90234,-0.03988,1,8.483,0.9566,0.04075
172,10172,17,3,293.20046,293.11328,-0.08718,1,8.227,0.9277,0.04203
173,10173,21,5,567.32815,567.33203,+0.00388,1,8.184,0.9228,0.04224
174,10174,28,5,449.29678,449.35938,+0.06259,1,7.671,0.8650,0.04507
175,10175,12,5,386.98446,386.99219,+0.00773,1,8.452,0.9530,0.04091
176,10176,17,3,237.25515,237.27344,+0.01828,1,8.487,0.9570,0.04074
177,10177,26,3,345.80564,345.78125,-0.02439,1,8.604,0.9703,0.04018
178,10178,11,3,655.70701,655.67969,-0.02732,1,8.523,0.9611,0.04056
179,10179,29,5,737.13853,737.10547,-0.03306,1,8.391,0.9462,0.04120
180,10180,28,5,366.30449,366.31641,+0.01192,1,8.408,0.9481,0.04112
181,10181,16,3,181.75700,181.78125,+0.02425,1,8.566,0.9659,0.04036
182,10182,18,3,492.41930,492.48047,+0.06117,1,8.582,0.9677,0.04029
183,10183,24,3,459.18297,459.12500,-0.05797,1,8.512,0.9598,0.04062
184,10184,21,5,600.15072,600.18359,+0.03288,1,8.528,0.9617,0.04054
185,10185,7,5,572.83254,572.83203,-0.00051,1,7.790,0.8784,0.04438
186,10186,9,3,567.34287,567.31250,-0.03037,1,8.102,0.9136,0.04267
187,10187,14,5,427.07620,427.03906,-0.03714,1,8.322,0.9384,0.04155
188,10188,17,3,419.74538,419.84766,+0.10228,0,8.422,0.9497,0.04105
189,10189,26,3,300.73745,300.76172,+0.02427,1,8.161,0.9203,0.04236
190,10190,17,3,533.42936,533.44531,+0.01596,1,8.455,0.9535,0.04089
191,10191,8,3,587.44423,587.44141,-0.00283,1,8.401,0.9473,0.04115
192,10192,25,3,445.59400,445.57422,-0.01978,1,8.252,0.9306,0.04189
193,10193,2,3,171.78207,171.87500,+0.09293,1,7.369,0.8309,0.04692
194,10194,27,3,292.68492,292.73828,+0.05336,1,8.505,0.9591,0.04065
195,10195,9,3,770.18022,770.22266,+0.04244,1,8.327,0.9390,0.04152
196,10196,16,3,403.33605,403.31250,-0.02355,1,8.504,0.9589,0.04066
197,10197,28,5,478.52518,478.57812,+0.05295,1,8.460,0.9540,0.04087
198,10198,27,3,207.83758,207.91797,+0.08039,1,8.374,0.9442,0.04129
199,10199,29,5,407.67111,407.69531,+0.02420,1,8.328,0.9390,0.04152
200,10200,31,5,472.10853,472.14453,+0.03601,1,7.775,0.8768,0.04446
201,10201,17,3,789.64463,789.60938,-0.03526,1,8.521,0.9609,0.04057
202,10202,2,3,424.77385,424.79297,+0.01912,1,8.503,0.9588,0.04066
203,10203,5,5,502.43704,502.44531,+0.00827,1,8.307,0.9367,0.04162
204,10204,8,3,434.02372,434.03906,+0.01534,1,8.542,0.9632,0.04047
205,10205,25,3,150.22128,150.16016,-0.06113,1,8.532,0.9621,0.04052
206,10206,15,5,681.21416,681.20312,-0.01103,1,8.476,0.9558,0.04079
207,10207,8,3,312.04892,312.10547,+0.05655,1,8.478,0.9560,0.04078
208,10208,14,5,204.44232,204.46484,+0.02253,1,8.515,0.9602,0.04060
209,10209,8,3,586.30795,586.38281,+0.07486,1,8.517,0.9604,0.04059
210,10210,19,3,645.47371,645.48047,+0.00675,1,8.557,0.9649,0.04040
211,10211,23,5,451.96649,451.87500,-0.09149,1,8.080,0.9111,0.04279
212,10212,6,5,256.71549,256.72266,+0.00717,1,8.417,0.9491,0.04108
213,10213,15,5,292.49664,292.44922,-0.04743,1,8.341,0.9406,0.04145
214,10214,27,3,281.83173,281.82422,-0.00752,1,8.086,0.9118,0.04276
215,10215,22,5,461.98230,462.02734,+0.04504,1,7.854,0.8856,0.04402
216,10216,1,3,530.90997,530.93359,+0.02362,1,8.500,0.9585,0.04067
217,10217,3,3,631.84112,631.88281,+0.04169,1,8.465,0.9545,0.04084
218,10218,11,3,470.72047,470.76562,+0.04515,1,8.374,0.9443,0.04129
219,10219,11,3,208.62462,208.66797,+0.04335,1,8.192,0.9238,0.04220
220,10220,20,5,164.60983,164.65625,+0.04642,1,8.429,0.9504,0.04102
221,10221,23,5,572.63361,572.57031,-0.06330,1,8.470,0.9551,0.04082
222,10222,1,3,713.69453,713.72656,+0.03203,1,8.480,0.9562,0.04077
223,10223,9,3,714.97034,714.89062,-0.07972,1,7.667,0.8646,0.04509
224,10224,11,3,428.32339,428.36328,+0.03989,1,7.436,0.8385,0.04649
225,10225,17,3,394.35822,394.31641,-0.04182,1,8.558,0.9651,0.04040
226,10226,11,3,581.95896,581.96875,+0.00979,1,8.415,0.9489,0.04109
227,10227,10,3,596.85998,596.93359,+0.07362,1,7.086,0.7990,0.04879
228,10228,29,5,436.40497,436.41406,+0.00909,1,8.023,0.9047,0.04309
229,10229,17,3,302.94903,302.89062,-0.05841,1,7.205,0.8125,0.04798
230,10230,22,5,489.77711,489.78516,+0.00805,1,7.721,0.8706,0.04478
231,10231,31,5,683.94098,683.92188,-0.01910,1,7.610,0.8581,0.04543
232,10232,19,3,529.01505,528.97656,-0.03849,1,8.615,0.9715,0.04013
233,10233,8,3,264.37116,264.34766,-0.02350,1,7.658,0.8635,0.04514
234,10234,28,5,686.01151,685.88281,-0.12869,0,8.463,0.9543,0.04085
235,10235,12,5,361.85966,361.87500,+0.01534,1,8.014,0.9037,0.04314
236,10236,28,5,399.71907,399.86328,+0.14421,0,7.650,0.8627,0.04519
237,10237,25,3,785.54059,785.47656,-0.06403,1,7.475,0.8430,0.04625
238,10238,17,3,465.22944,465.19922,-0.03022,1,8.196,0.9242,0.04218
239,10239,10,3,252.75542,252.69922,-0.05620,1,8.081,0.9113,0.04278
240,10240,1,3,554.22739,554.26172,+0.03432,1,8.579,0.9674,0.04030
241,10241,13,5,494.98107,494.98438,+0.00330,1,8.485,0.9568,0.04075
242,10242,10,3,581.42597,581.44141,+0.01544,1,8.637,0.9740,0.04003
243,10243,22,5,439.64713,439.65234,+0.00522,1,8.623,0.9724,0.04009
244,10244,2,3,418.83662,418.83594,-0.00069,1,8.552,0.9644,0.04042
245,10245,2,3,280.67171,280.68359,+0.01188,1,8.248,0.9301,0.04192
246,10246,0,3,647.37795,647.42188,+0.04392,1,7.829,0.8828,0.04416
247,10247,17,3,599.84331,599.88281,+0.03950,1,8.469,0.9550,0.04082
248,10248,8,3,250.89624,250.90625,+0.01001,1,8.549,0.9640,0.04044
249,10249,26,3,426.01858,425.97266,-0.04593,1,8.376,0.9445,0.04128
250,10250,15,5,516.19124,516.19531,+0.00408,1,8.172,0.9215,0.04230
251,10251,28,5,636.97112,636.96875,-0.00237,1,8.528,0.9616,0.04054
252,10252,3,3,794.49956,794.46484,-0.03472,1,8.587,0.9683,0.04026
253,10253,24,3,221.56201,221.56641,+0.00439,1,8.533,0.9622,0.04052
254,10254,31,5,151.99058,151.91797,-0.07261,1,8.008,0.9030,0.04317
255,10255,26,3,328.78846,328.71094,-0.07752,1,8.577,0.9672,0.04031
256,10256,9,3,487.40828,487.36328,-0.04500,1,8.524,0.9612,0.04056
257,10257,6,5,598.22553,598.24609,+0.02057,1,8.356,0.9422,0.04137
258,10258,14,5,659.11380,659.19141,+0.07760,1,8.175,0.9218,0.04229
259,10259,5,5,342.72417,342.66406,-0.06011,1,7.976,0.8994,0.04335
260,10260,26,3,117.93570,117.98438,+0.04868,1,7.635,0.8609,0.04528
261,10261,9,3,365.24357,365.23828,-0.00529,1,8.580,0.9675,0.04029
262,10262,29,5,243.99340,244.00000,+0.00660,1,8.294,0.9353,0.04168
263,10263,17,3,347.28421,347.31250,+0.02829,1,8.580,0.9676,0.04029
264,10264,13,5,367.76940,367.71094,-0.05846,1,8.492,0.9576,0.04071
265,10265,7,5,529.26674,529.31641,+0.04967,1,8.159,0.9200,0.04237
266,10266,9,3,411.19691,411.21484,+0.01794,1,7.692,0.8674,0.04495
267,10267,13,5,547.71142,547.71484,+0.00343,1,8.060,0.9088,0.04290
268,10268,13,5,230.75133,230.75391,+0.00258,1,8.544,0.9635,0.04046
269,10269,1,3,186.44585,186.38281,-0.06304,1,8.591,0.9688,0.04024
270,10270,0,3,514.23103,514.17188,-0.05916,1,8.581,0.9677,0.04029
271,10271,31,5,329.28910,329.25391,-0.03520,1,8.475,0.9557,0.04079
272,10272,7,5,222.97534,222.95312,-0.02222,1,8.373,0.9442,0.04129
273,10273,17,3,256.83822,256.82812,-0.01009,1,8.551,0.9642,0.04043
274,10274,3,3,617.14818,617.14844,+0.00026,1,8.068,0.9098,0.04285
275,10275,12,5,380.87380,380.82812,-0.04568,1,8.412,0.9485,0.04110
276,10276,25,3,758.59725,758.59375,-0.00350,1,7.836,0.8837,0.04412
277,10277,18,3,117.57772,117.59766,+0.01994,1,8.581,0.9676,0.04029
278,10278,16,3,367.35048,367.37891,+0.02843,1,8.473,0.9555,0.04080
279,10279,25,3,606.90289,606.94531,+0.04242,1,8.516,0.9603,0.04060
280,10280,11,3,85.17227,85.09766,-0.07461,1,8.252,0.9305,0.04190
281,10281,19,3,354.73680,354.76172,+0.02492,1,7.816,0.8814,0.04423
282,10282,1,3,587.95493,587.91406,-0.04086,1,8.486,0.9569,0.04074
283,10283,9,3,194.43883,194.43359,-0.00524,1,8.618,0.9718,0.04012
284,10284,11,3,351.17759,351.16406,-0.01353,1,8.668,0.9774,0.03988
285,10285,21,5,782.29114,782.31250,+0.02136,1,8.502,0.9588,0.04066
286,10286,10,3,332.44351,332.36719,-0.07633,1,8.514,0.9601,0.04061
287,10287,18,3,728.85247,728.83984,-0.01263,1,8.408,0.9481,0.04112
288,10288,29,5,291.30790,291.25781,-0.05009,1,8.493,0.9577,0.04071
289,10289,24,3,785.07341,785.07031,-0.00310,1,8.632,0.9734,0.04005
290,10290,28,5,657.20207,657.21094,+0.00887,1,8.429,0.9505,0.04101
291,10291,6,5,307.94880,307.98047,+0.03167,1,8.170,0.9213,0.04231
292,10292,2,3,735.74972,735.80078,+0.05106,1,8.558,0.9650,0.04040
293,10293,3,3,330.40636,330.41016,+0.00380,1,8.289,0.9347,0.04171
294,10294,29,5,494.16795,494.18359,+0.01565,1,8.433,0.9509,0.04100
295,10295,2,3,375.95667,375.88281,-0.07386,1,8.546,0.9637,0.04045
296,10296,24,3,559.56825,559.47656,-0.09169,1,8.545,0.9635,0.04046
297,10297,13,5,508.42828,508.35547,-0.07281,1,8.199,0.9246,0.04216
298,10298,5,5,255.44327,255.42188,-0.02140,1,8.457,0.9536,0.04088
299,10299,23,5,853.79923,853.76953,-0.02970,1,8.352,0.9418,0.04139
