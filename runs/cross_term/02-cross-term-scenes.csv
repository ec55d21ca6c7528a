scene,seed,map,branch,partner,basis_select,companions,delay,estimate,error,hit,rms_bandwidth_mhz,crb_sigma
0,410000,5,0,1,0x81,with IM5,399.94036,399.92969,-0.01067,1,8.249,0.04191
1,410001,13,1,2,0xD2,with IM5,629.85736,629.85156,-0.00580,1,8.180,0.04227
2,410002,20,2,3,0x04,with IM5,342.73479,342.67969,-0.05510,1,8.144,0.04245
3,410003,30,3,0,0x6C,with IM5,669.19111,669.17969,-0.01142,1,8.299,0.04166
4,410004,6,0,3,0xD1,with IM5,211.54536,211.52344,-0.02193,1,8.158,0.04238
5,410005,12,1,0,0x63,with IM5,238.24303,238.19531,-0.04772,1,8.278,0.04177
6,410006,20,2,1,0x5C,with IM5,131.45955,131.45312,-0.00642,1,8.296,0.04167
7,410007,31,3,2,0xC8,with IM5,568.56295,568.59766,+0.03470,1,8.235,0.04198
8,410008,7,0,1,0x23,with IM3 and IM5,388.50415,388.49219,-0.01196,1,8.146,0.04244
9,410009,14,1,2,0x03,with IM3 and IM5,417.66525,417.69141,+0.02616,1,8.319,0.04156
10,410010,22,2,3,0xAD,with IM3 and IM5,435.25279,435.21094,-0.04185,1,8.136,0.04249
11,410011,28,3,0,0x08,with IM3 and IM5,455.69317,455.68750,-0.00567,1,8.207,0.04213
12,410012,6,0,3,0xD7,with IM3 and IM5,615.49393,615.48828,-0.00565,1,8.212,0.04210
13,410013,14,1,0,0xF2,with IM3 and IM5,368.22777,368.22656,-0.00121,1,8.215,0.04209
14,410014,22,2,1,0xDD,with IM3 and IM5,510.25016,510.26172,+0.01156,1,8.250,0.04190
15,410015,30,3,2,0xCA,with IM3 and IM5,706.51429,706.50000,-0.01429,1,8.240,0.04196
16,410016,6,0,1,0x27,alone,468.78093,468.77344,-0.00749,1,8.180,0.04227
17,410017,13,1,2,0x47,alone,363.98566,363.95703,-0.02863,1,8.309,0.04161
18,410018,22,2,3,0xBE,alone,604.02954,604.09766,+0.06812,1,7.919,0.04366
19,410019,31,3,0,0x69,alone,546.80219,546.78906,-0.01313,1,8.209,0.04212
20,410020,7,0,3,0x9D,alone,357.16349,357.18750,+0.02401,1,8.249,0.04191
21,410021,15,1,0,0x67,alone,393.30937,393.36719,+0.05782,1,8.213,0.04210
22,410022,20,2,1,0x44,alone,359.39631,359.43359,+0.03729,1,8.268,0.04181
23,410023,28,3,2,0xEE,alone,194.61746,194.64062,+0.02316,1,8.241,0.04195
24,410024,7,0,1,0xAD,with IM3,326.18045,326.19141,+0.01095,1,8.193,0.04219
25,410025,13,1,2,0x86,with IM3,451.77663,451.74609,-0.03054,1,8.308,0.04161
26,410026,22,2,3,0xBD,with IM3,304.56073,304.51172,-0.04901,1,8.208,0.04212
27,410027,29,3,0,0x6D,with IM3,375.25394,375.22656,-0.02738,1,8.309,0.04161
28,410028,4,0,3,0x75,with IM3,282.44996,282.47656,+0.02660,1,8.317,0.04157
29,410029,15,1,0,0xFE,with IM3,209.63612,209.70312,+0.06701,1,8.163,0.04235
30,410030,23,2,1,0x45,with IM3,298.05471,297.99609,-0.05862,1,8.264,0.04183
31,410031,29,3,2,0xDB,with IM3,352.48148,352.55078,+0.06930,1,8.263,0.04184
32,410032,7,0,1,0x85,with IM5,40.36702,40.39844,+0.03142,1,8.056,0.04291
33,410033,14,1,2,0x86,with IM5,585.65666,585.61719,-0.03947,1,8.221,0.04205
34,410034,21,2,3,0x27,with IM5,641.82615,641.81250,-0.01365,1,8.262,0.04185
35,410035,31,3,0,0x49,with IM5,754.98497,755.03516,+0.05019,1,8.173,0.04230
36,410036,5,0,3,0xF9,with IM5,455.68915,455.74609,+0.05695,1,8.331,0.04150
37,410037,14,1,0,0x36,with IM5,557.71181,557.71875,+0.00694,1,8.272,0.04179
38,410038,20,2,1,0x64,with IM5,399.12171,399.06250,-0.05921,1,8.429,0.04102
39,410039,30,3,2,0x8D,with IM5,280.02187,280.07031,+0.04844,1,8.185,0.04224
40,410040,4,0,1,0x85,with IM3 and IM5,678.29410,678.26562,-0.02848,1,8.261,0.04185
41,410041,12,1,2,0x12,with IM3 and IM5,754.50334,754.48438,-0.01896,1,8.271,0.04180
42,410042,23,2,3,0xBC,with IM3 and IM5,492.53578,492.57031,+0.03453,1,8.229,0.04201
43,410043,29,3,0,0x09,with IM3 and IM5,334.02430,334.10547,+0.08117,1,8.280,0.04175
44,410044,7,0,3,0x51,with IM3 and IM5,451.83976,451.84375,+0.00399,1,8.190,0.04221
45,410045,13,1,0,0xF2,with IM3 and IM5,705.11074,705.15234,+0.04161,1,8.208,0.04212
46,410046,20,2,1,0x77,with IM3 and IM5,499.36355,499.43750,+0.07395,1,8.266,0.04183
47,410047,29,3,2,0xB8,with IM3 and IM5,675.08004,675.20703,+0.12699,0,8.258,0.04186
48,410048,4,0,1,0x0F,alone,278.43954,278.39844,-0.04110,1,8.398,0.04117
49,410049,14,1,2,0x87,alone,203.11504,203.13281,+0.01777,1,8.055,0.04292
50,410050,21,2,3,0xBC,alone,606.79868,606.72656,-0.07212,1,8.231,0.04200
51,410051,30,3,0,0x39,alone,350.72663,350.71875,-0.00788,1,8.161,0.04237
52,410052,6,0,3,0x1B,alone,528.82087,528.78125,-0.03962,1,8.330,0.04150
53,410053,14,1,0,0xBE,alone,579.55484,579.60156,+0.04673,1,8.162,0.04236
54,410054,23,2,1,0x54,alone,544.01459,544.00781,-0.00678,1,8.346,0.04143
55,410055,28,3,2,0xD9,alone,388.40326,388.36328,-0.03997,1,8.257,0.04187
56,410056,6,0,1,0x6B,with IM3,653.25940,653.28516,+0.02575,1,8.267,0.04182
57,410057,14,1,2,0x52,with IM3,725.29859,725.26172,-0.03687,1,8.330,0.04150
58,410058,22,2,3,0x84,with IM3,350.65752,350.62500,-0.03252,1,8.312,0.04159
59,410059,28,3,0,0x6D,with IM3,720.58635,720.62109,+0.03474,1,8.271,0.04180
60,410060,6,0,3,0xD3,with IM3,508.28112,508.26953,-0.01159,1,8.124,0.04255
61,410061,15,1,0,0x3A,with IM3,668.28148,668.30078,+0.01930,1,8.035,0.04303
62,410062,21,2,1,0xF6,with IM3,190.51501,190.44141,-0.07361,1,8.223,0.04204
63,410063,28,3,2,0x8A,with IM3,291.48670,291.47656,-0.01014,1,8.263,0.04184
64,410064,4,0,1,0x85,with IM5,593.55439,593.57422,+0.01982,1,8.033,0.04304
65,410065,14,1,2,0x92,with IM5,261.26153,261.17969,-0.08184,1,8.228,0.04202
66,410066,22,2,3,0xB7,with IM5,782.59200,782.55078,-0.04122,1,8.375,0.04128
67,410067,30,3,0,0x78,with IM5,481.55644,481.59766,+0.04121,1,8.228,0.04202
68,410068,7,0,3,0x55,with IM5,339.39741,339.42188,+0.02447,1,8.335,0.04148
69,410069,12,1,0,0xF3,with IM5,590.63497,590.62500,-0.00997,1,8.310,0.04160
70,410070,22,2,1,0x7C,with IM5,575.73617,575.67578,-0.06038,1,8.416,0.04108
71,410071,28,3,2,0xCA,with IM5,651.06058,651.13281,+0.07223,1,8.268,0.04181
72,410072,5,0,1,0x81,with IM3 and IM5,526.98460,527.02734,+0.04274,1,8.057,0.04291
73,410073,14,1,2,0xDA,with IM3 and IM5,353.47534,353.53516,+0.05981,1,8.226,0.04203
74,410074,22,2,3,0x06,with IM3 and IM5,164.86113,164.87500,+0.01387,1,8.282,0.04174
75,410075,29,3,0,0x5C,with IM3 and IM5,95.18263,95.14844,-0.03419,1,8.271,0.04180
76,410076,5,0,3,0x97,with IM3 and IM5,533.60061,533.57812,-0.02249,1,8.184,0.04224
77,410077,14,1,0,0x66,with IM3 and IM5,572.45838,572.42578,-0.03260,1,8.230,0.04201
78,410078,21,2,1,0xD6,with IM3 and IM5,501.86990,501.85156,-0.01834,1,8.167,0.04233
79,410079,31,3,2,0xEA,with IM3 and IM5,389.60539,389.60938,+0.00399,1,8.291,0.04170
80,410080,5,0,1,0x23,alone,712.93723,712.90234,-0.03488,1,8.249,0.04191
81,410081,15,1,2,0x5F,alone,170.29500,170.25391,-0.04109,1,8.239,0.04196
82,410082,22,2,3,0x0F,alone,520.11365,520.12891,+0.01525,1,8.340,0.04145
83,410083,29,3,0,0x69,alone,370.85553,370.86719,+0.01166,1,8.298,0.04166
84,410084,6,0,3,0xF7,alone,513.65741,513.71094,+0.05353,1,8.212,0.04210
85,410085,13,1,0,0x2F,alone,438.03991,438.02344,-0.01648,1,8.163,0.04235
86,410086,21,2,1,0x6F,alone,600.17966,600.19531,+0.01565,1,8.153,0.04240
87,410087,28,3,2,0xE9,alone,282.73277,282.77734,+0.04457,1,8.226,0.04203
88,410088,5,0,1,0x2B,with IM3,629.86619,629.88672,+0.02053,1,8.245,0.04193
89,410089,13,1,2,0x13,with IM3,551.32140,551.30078,-0.02062,1,8.304,0.04163
90,410090,20,2,3,0x37,with IM3,558.37346,558.45312,+0.07967,1,8.217,0.04207
91,410091,28,3,0,0x6A,with IM3,541.88974,541.90625,+0.01651,1,8.311,0.04160
92,410092,7,0,3,0xDD,with IM3,782.41968,782.44531,+0.02563,1,8.140,0.04247
93,410093,15,1,0,0x23,with IM3,241.71900,241.74219,+0.02319,1,8.257,0.04187
94,410094,20,2,1,0x6F,with IM3,543.55560,543.53125,-0.02435,1,8.004,0.04320
95,410095,30,3,2,0xFA,with IM3,256.30457,256.29688,-0.00769,1,8.201,0.04216
96,410096,5,0,1,0x4B,with IM5,799.29967,799.30078,+0.00111,1,8.268,0.04181
97,410097,14,1,2,0xCA,with IM5,350.17992,350.21484,+0.03492,1,8.124,0.04256
98,410098,22,2,3,0xA4,with IM5,378.41383,378.34375,-0.07008,1,8.290,0.04170
99,410099,29,3,0,0x4A,with IM5,371.47512,371.39453,-0.08059,1,8.283,0.04174
100,410100,4,0,3,0x79,with IM5,622.27181,622.27344,+0.00162,1,8.240,0.04196
101,410101,13,1,0,0x32,with IM5,692.47357,692.47656,+0.00299,1,8.211,0.04211
102,410102,23,2,1,0xD6,with IM5,787.57273,787.53125,-0.04148,1,8.339,0.04146
103,410103,31,3,2,0x8A,with IM5,624.86173,624.91406,+0.05233,1,8.289,0.04171
104,410104,5,0,1,0x05,with IM3 and IM5,701.45680,701.45312,-0.00368,1,8.255,0.04188
105,410105,15,1,2,0x9B,with IM3 and IM5,569.27139,569.25781,-0.01358,1,8.370,0.04130
106,410106,21,2,3,0x3E,with IM3 and IM5,314.41218,314.32422,-0.08796,1,8.323,0.04154
107,410107,29,3,0,0x38,with IM3 and IM5,389.61945,389.66016,+0.04070,1,8.085,0.04276
108,410108,5,0,3,0xDB,with IM3 and IM5,483.30186,483.32031,+0.01845,1,8.350,0.04140
109,410109,13,1,0,0x63,with IM3 and IM5,715.24245,715.31250,+0.07005,1,8.173,0.04230
110,410110,22,2,1,0x6C,with IM3 and IM5,614.16164,614.20312,+0.04149,1,8.193,0.04220
111,410111,28,3,2,0xA9,with IM3 and IM5,762.15346,762.18359,+0.03013,1,8.358,0.04136
112,410112,7,0,1,0xCB,alone,679.91586,679.93359,+0.01774,1,8.218,0.04207
113,410113,14,1,2,0x56,alone,782.38308,782.41016,+0.02708,1,8.220,0.04206
114,410114,21,2,3,0xBF,alone,338.92121,338.89062,-0.03058,1,8.294,0.04168
115,410115,28,3,0,0x28,alone,821.67744,821.73438,+0.05693,1,8.172,0.04230
116,410116,5,0,3,0x55,alone,457.88165,457.96094,+0.07929,1,8.258,0.04187
117,410117,13,1,0,0x72,alone,357.33025,357.32812,-0.00213,1,8.251,0.04190
118,410118,20,2,1,0xFE,alone,53.30636,53.25781,-0.04855,1,8.279,0.04176
119,410119,31,3,2,0xFC,alone,706.23215,706.17578,-0.05637,1,8.124,0.04255
120,410120,5,0,1,0x41,with IM3,332.79899,332.79297,-0.00602,1,8.253,0.04189
121,410121,15,1,2,0xCF,with IM3,535.20835,535.19922,-0.00913,1,8.271,0.04180
122,410122,21,2,3,0x35,with IM3,384.90564,384.87891,-0.02673,1,8.135,0.04250
123,410123,29,3,0,0x6B,with IM3,484.71389,484.71094,-0.00296,1,8.153,0.04240
124,410124,5,0,3,0xBB,with IM3,492.14119,492.07812,-0.06307,1,8.203,0.04215
125,410125,12,1,0,0xF2,with IM3,433.79807,433.71875,-0.07932,1,8.228,0.04202
126,410126,21,2,1,0xED,with IM3,526.82780,526.88281,+0.05501,1,8.320,0.04155
127,410127,28,3,2,0xCB,with IM3,109.14425,109.15234,+0.00810,1,8.262,0.04184
128,410128,7,0,1,0x09,with IM5,580.34187,580.38672,+0.04485,1,8.143,0.04246
129,410129,13,1,2,0x03,with IM5,442.78274,442.76562,-0.01712,1,8.168,0.04232
130,410130,20,2,3,0x9D,with IM5,410.47485,410.38672,-0.08813,1,8.193,0.04220
131,410131,30,3,0,0x69,with IM5,750.28318,750.28906,+0.00588,1,8.231,0.04200
132,410132,6,0,3,0x51,with IM5,290.51898,290.50000,-0.01898,1,8.231,0.04200
133,410133,14,1,0,0xA7,with IM5,526.83719,526.74609,-0.09110,1,8.259,0.04186
134,410134,20,2,1,0x7C,with IM5,536.66954,536.76172,+0.09218,1,8.086,0.04275
135,410135,31,3,2,0x8A,with IM5,751.68283,751.66797,-0.01486,1,8.374,0.04129
136,410136,4,0,1,0xA1,with IM3 and IM5,416.28900,416.32031,+0.03131,1,8.265,0.04183
137,410137,12,1,2,0x52,with IM3 and IM5,170.88335,170.89062,+0.00727,1,8.025,0.04308
138,410138,21,2,3,0x14,with IM3 and IM5,651.39011,651.37109,-0.01902,1,8.328,0.04151
139,410139,31,3,0,0x29,with IM3 and IM5,336.77804,336.78125,+0.00321,1,8.172,0.04230
140,410140,5,0,3,0x35,with IM3 and IM5,499.70592,499.73828,+0.03236,1,8.254,0.04189
141,410141,12,1,0,0x33,with IM3 and IM5,336.91523,336.91797,+0.00273,1,8.263,0.04184
142,410142,21,2,1,0x57,with IM3 and IM5,149.27527,149.21094,-0.06434,1,8.276,0.04177
143,410143,28,3,2,0xBD,with IM3 and IM5,645.08699,645.07422,-0.01277,1,8.248,0.04192
144,410144,4,0,1,0x43,alone,270.42761,270.39062,-0.03698,1,8.301,0.04165
145,410145,15,1,2,0xDA,alone,331.13444,331.14453,+0.01009,1,8.175,0.04229
146,410146,22,2,3,0x8D,alone,647.33299,647.38281,+0.04982,1,8.187,0.04223
147,410147,30,3,0,0x4D,alone,443.75574,443.75781,+0.00207,1,8.203,0.04214
148,410148,6,0,3,0x57,alone,621.67240,621.67188,-0.00053,1,8.113,0.04262
149,410149,14,1,0,0xA7,alone,456.44099,456.41797,-0.02302,1,8.208,0.04212
150,410150,20,2,1,0xC6,alone,355.72035,355.72266,+0.00230,1,8.199,0.04216
151,410151,28,3,2,0xFA,alone,568.38958,568.45703,+0.06745,1,8.265,0.04183
152,410152,4,0,1,0x25,with IM3,504.04489,504.01953,-0.02536,1,8.256,0.04187
153,410153,15,1,2,0x17,with IM3,122.79295,122.75781,-0.03514,1,8.208,0.04212
154,410154,21,2,3,0x37,with IM3,686.27038,686.25391,-0.01647,1,8.173,0.04230
155,410155,30,3,0,0x5E,with IM3,281.69998,281.67969,-0.02029,1,8.289,0.04171
156,410156,6,0,3,0xD3,with IM3,508.82695,508.87500,+0.04805,1,8.134,0.04250
157,410157,13,1,0,0xBF,with IM3,545.42955,545.47656,+0.04701,1,8.213,0.04209
158,410158,22,2,1,0xDD,with IM3,485.28178,485.26172,-0.02006,1,8.155,0.04239
159,410159,29,3,2,0xE9,with IM3,529.00073,528.99609,-0.00463,1,8.161,0.04236
160,410160,7,0,1,0xE5,with IM5,502.14366,502.25391,+0.11025,0,8.351,0.04140
161,410161,13,1,2,0xD7,with IM5,582.05876,582.01562,-0.04314,1,8.349,0.04141
162,410162,23,2,3,0x34,with IM5,327.55436,327.50000,-0.05436,1,8.241,0.04195
163,410163,28,3,0,0x2E,with IM5,427.52671,427.46875,-0.05796,1,8.302,0.04164
164,410164,7,0,3,0x79,with IM5,790.30899,790.36719,+0.05820,1,8.271,0.04180
165,410165,13,1,0,0xF2,with IM5,640.94115,640.92578,-0.01537,1,8.287,0.04172
166,410166,23,2,1,0xE6,with IM5,599.05047,599.02344,-0.02703,1,8.192,0.04220
167,410167,30,3,2,0xAC,with IM5,586.61716,586.63672,+0.01956,1,8.343,0.04144
168,410168,4,0,1,0x61,with IM3 and IM5,682.81006,682.82031,+0.01026,1,8.320,0.04155
169,410169,14,1,2,0x52,with IM3 and IM5,529.35570,529.33203,-0.02367,1,8.122,0.04257
170,410170,22,2,3,0x27,with IM3 and IM5,521.02161,521.08594,+0.06433,1,8.314,0.04159
171,410171,30,3,0,0x2A,with IM3 and IM5,473.54749,473.54688,-0.00062,1,8.245,0.04193
172,410172,4,0,3,0x11,with IM3 and IM5,599.09227,599.10938,+0.01710,1,8.024,0.04309
173,410173,15,1,0,0xF2,with IM3 and IM5,530.50077,530.52734,+0.02658,1,8.075,0.04281
174,410174,23,2,1,0x55,with IM3 and IM5,414.22640,414.27344,+0.04703,1,8.297,0.04167
175,410175,28,3,2,0xFA,with IM3 and IM5,280.61708,280.64844,+0.03136,1,8.205,0.04214
176,410176,4,0,1,0xA7,alone,360.20630,360.23438,+0.02807,1,8.306,0.04162
177,410177,15,1,2,0xCF,alone,696.98433,697.02734,+0.04302,1,8.279,0.04176
178,410178,21,2,3,0x8E,alone,120.48937,120.48438,-0.00500,1,8.280,0.04175
179,410179,30,3,0,0x7D,alone,460.82158,460.82422,+0.00264,1,8.264,0.04183
180,410180,7,0,3,0xFF,alone,724.79591,724.75391,-0.04201,1,8.288,0.04172
181,410181,12,1,0,0xAE,alone,457.96727,458.04297,+0.07570,1,8.266,0.04183
182,410182,21,2,1,0xD7,alone,396.09981,396.18359,+0.08379,1,8.313,0.04159
183,410183,31,3,2,0x8E,alone,367.56227,367.57812,+0.01586,1,8.312,0.04159
184,410184,5,0,1,0xC7,with IM3,208.74668,208.76172,+0.01504,1,8.263,0.04184
185,410185,14,1,2,0x0B,with IM3,589.24457,589.26953,+0.02497,1,8.258,0.04186
186,410186,22,2,3,0x06,with IM3,546.00485,546.02344,+0.01859,1,8.196,0.04218
187,410187,30,3,0,0x1D,with IM3,447.44914,447.43359,-0.01554,1,8.275,0.04178
188,410188,5,0,3,0x93,with IM3,537.33655,537.36328,+0.02674,1,8.236,0.04198
189,410189,12,1,0,0xB2,with IM3,209.04297,208.94141,-0.10156,0,8.200,0.04216
190,410190,21,2,1,0xD6,with IM3,806.37840,806.44141,+0.06301,1,8.345,0.04143
191,410191,30,3,2,0xDE,with IM3,246.62557,246.66406,+0.03849,1,8.225,0.04203
192,410192,4,0,1,0x8B,with IM5,668.82588,668.90234,+0.07646,1,8.303,0.04164
193,410193,13,1,2,0x03,with IM5,435.51522,435.53125,+0.01603,1,8.339,0.04146
194,410194,23,2,3,0xAC,with IM5,416.40373,416.40625,+0.00252,1,8.039,0.04300
195,410195,31,3,0,0x2C,with IM5,678.00045,677.98438,-0.01608,1,8.218,0.04207
196,410196,4,0,3,0x9D,with IM5,585.92879,585.80859,-0.12020,0,8.260,0.04185
197,410197,14,1,0,0xAB,with IM5,216.52070,216.56641,+0.04571,1,8.265,0.04183
198,410198,21,2,1,0x54,with IM5,353.61243,353.66797,+0.05554,1,8.299,0.04166
199,410199,31,3,2,0xDA,with IM5,682.32602,682.30078,-0.02524,1,8.169,0.04232
200,410200,5,0,1,0x81,with IM3 and IM5,425.28062,425.29688,+0.01626,1,8.333,0.04149
201,410201,15,1,2,0x92,with IM3 and IM5,183.19606,183.24219,+0.04613,1,8.096,0.04270
202,410202,23,2,3,0xAE,with IM3 and IM5,704.66192,704.67188,+0.00995,1,8.299,0.04166
203,410203,30,3,0,0x3A,with IM3 and IM5,213.26894,213.23047,-0.03847,1,8.313,0.04159
204,410204,5,0,3,0x51,with IM3 and IM5,433.87134,433.85547,-0.01588,1,8.340,0.04145
205,410205,12,1,0,0x62,with IM3 and IM5,128.78540,128.80859,+0.02320,1,8.421,0.04106
206,410206,21,2,1,0x77,with IM3 and IM5,752.45955,752.39844,-0.06111,1,8.249,0.04191
207,410207,28,3,2,0x89,with IM3 and IM5,305.12074,305.08984,-0.03089,1,8.208,0.04212
208,410208,7,0,1,0x09,alone,247.11553,247.14844,+0.03290,1,8.196,0.04218
209,410209,14,1,2,0x83,alone,331.11553,331.12109,+0.00556,1,8.033,0.04304
210,410210,23,2,3,0xAD,alone,608.40323,608.35938,-0.04385,1,8.262,0.04184
211,410211,28,3,0,0x08,alone,735.74387,735.77734,+0.03347,1,8.344,0.04143
212,410212,7,0,3,0x7B,alone,335.61366,335.67969,+0.06602,1,8.353,0.04139
213,410213,12,1,0,0x73,alone,389.15083,389.17188,+0.02105,1,8.298,0.04166
214,410214,21,2,1,0xE4,alone,752.62651,752.62109,-0.00541,1,8.143,0.04246
215,410215,30,3,2,0xE9,alone,404.20802,404.33984,+0.13182,0,8.101,0.04268
216,410216,7,0,1,0x6B,with IM3,392.08907,392.10547,+0.01639,1,8.341,0.04145
217,410217,12,1,2,0x9E,with IM3,517.00201,517.00781,+0.00581,1,8.290,0.04171
218,410218,21,2,3,0x8F,with IM3,266.07230,266.04688,-0.02543,1,8.264,0.04184
219,410219,29,3,0,0x2F,with IM3,378.69921,378.73438,+0.03517,1,8.256,0.04188
220,410220,4,0,3,0x77,with IM3,191.24176,191.26562,+0.02387,1,8.144,0.04245
221,410221,12,1,0,0xB6,with IM3,425.93524,425.92188,-0.01336,1,8.187,0.04223
222,410222,21,2,1,0xC4,with IM3,663.40743,663.41797,+0.01054,1,8.325,0.04153
223,410223,30,3,2,0xAC,with IM3,729.78247,729.73438,-0.04809,1,8.379,0.04126
224,410224,4,0,1,0x07,with IM5,354.98944,355.01172,+0.02228,1,8.353,0.04139
225,410225,13,1,2,0x93,with IM5,598.63067,598.66016,+0.02949,1,8.383,0.04124
226,410226,21,2,3,0x8C,with IM5,663.31725,663.31250,-0.00475,1,8.318,0.04156
227,410227,29,3,0,0x09,with IM5,371.28020,371.19531,-0.08489,1,8.290,0.04171
228,410228,4,0,3,0x17,with IM5,210.63949,210.75000,+0.11051,0,8.161,0.04236
229,410229,13,1,0,0xFB,with IM5,582.67284,582.62109,-0.05175,1,8.277,0.04177
230,410230,21,2,1,0xF4,with IM5,187.04978,187.03125,-0.01853,1,8.306,0.04162
231,410231,31,3,2,0xDC,with IM5,662.15784,662.15625,-0.00159,1,8.111,0.04262
232,410232,4,0,1,0xCD,with IM3 and IM5,394.26622,394.27734,+0.01112,1,8.266,0.04183
233,410233,13,1,2,0xD6,with IM3 and IM5,489.52860,489.50000,-0.02860,1,8.289,0.04171
234,410234,20,2,3,0xA6,with IM3 and IM5,382.33717,382.33984,+0.00267,1,8.257,0.04187
235,410235,28,3,0,0x18,with IM3 and IM5,390.15822,390.11328,-0.04494,1,8.261,0.04185
236,410236,4,0,3,0x5D,with IM3 and IM5,687.27290,687.25391,-0.01899,1,8.171,0.04231
237,410237,13,1,0,0xAB,with IM3 and IM5,201.76095,201.69531,-0.06564,1,8.041,0.04300
238,410238,23,2,1,0xC6,with IM3 and IM5,521.85417,521.89453,+0.04036,1,8.244,0.04194
239,410239,28,3,2,0xF8,with IM3 and IM5,243.24255,243.26172,+0.01917,1,8.217,0.04208
240,410240,4,0,1,0x83,alone,667.88269,667.92969,+0.04700,1,8.275,0.04178
241,410241,12,1,2,0xCB,alone,631.62305,631.70703,+0.08398,1,8.110,0.04263
242,410242,21,2,3,0x0F,alone,678.85734,678.85938,+0.00204,1,8.296,0.04167
243,410243,30,3,0,0x3B,alone,531.47753,531.48047,+0.00293,1,8.247,0.04192
244,410244,4,0,3,0x55,alone,542.96756,543.00391,+0.03634,1,8.250,0.04191
245,410245,13,1,0,0x62,alone,845.03278,845.00781,-0.02496,1,8.254,0.04188
246,410246,23,2,1,0x47,alone,790.65322,790.67188,+0.01866,1,8.263,0.04184
247,410247,28,3,2,0xDD,alone,391.83947,391.87891,+0.03944,1,8.232,0.04200
248,410248,5,0,1,0x41,with IM3,325.19171,325.17578,-0.01593,1,8.199,0.04217
249,410249,13,1,2,0x86,with IM3,710.93001,710.91406,-0.01594,1,8.055,0.04292
250,410250,20,2,3,0x1D,with IM3,533.52558,533.51172,-0.01386,1,8.388,0.04121
251,410251,30,3,0,0x6A,with IM3,634.44693,634.48828,+0.04135,1,8.180,0.04226
252,410252,6,0,3,0x73,with IM3,408.96220,408.92969,-0.03251,1,8.195,0.04219
253,410253,12,1,0,0xF3,with IM3,561.66624,561.72656,+0.06032,1,8.240,0.04196
254,410254,20,2,1,0x65,with IM3,598.97693,598.95312,-0.02381,1,8.301,0.04165
255,410255,30,3,2,0xCB,with IM3,591.87439,591.84766,-0.02673,1,8.332,0.04149
