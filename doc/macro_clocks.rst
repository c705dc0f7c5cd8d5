Macro clock arrivals
====================

Each SRAM macro's clock-pin arrival is compared with the mean arrival at its neighbouring registers,
the flops that start a path into the macro or end a path from it. A negative offset means that the
macro is clocked ahead of its registers. Arrivals are midway between early and late, and the setup
and hold columns give the worst slack of the macro's own paths. Times are in ps, at the SS and FF
corners with the functional constraints and propagated clocks, on 6_final.odb with parasitics from 6_final.spef.
This file is written by scripts/macro_table.tcl, which compares later databases with it.

=======================  ==================  ======  =====  =========  ======  =====  =====  =====
Macro                    Cell                Corner  Clock  Registers  Offset  Flops  Setup   Hold
=======================  ==================  ======  =====  =========  ======  =====  =====  =====
u_average_mem_0.u_macro  fakeregfile_128x64  SS      182.1      265.8   -83.7    369  184.5  151.4
u_average_mem_0.u_macro  fakeregfile_128x64  FF      134.6      192.0   -57.4    369  453.6   56.4
u_average_mem_1.u_macro  fakeregfile_128x64  SS      215.1      267.0   -51.9    384  145.2   57.7
u_average_mem_1.u_macro  fakeregfile_128x64  FF      150.0      192.7   -42.7    384  443.1   10.6
u_average_mem_2.u_macro  fakeregfile_128x64  SS      196.5      267.1   -70.6    405  261.7   68.0
u_average_mem_2.u_macro  fakeregfile_128x64  FF      147.4      192.9   -45.5    405  486.0   11.3
u_average_mem_3.u_macro  fakeregfile_128x64  SS      192.1      266.6   -74.5    401  237.3   70.8
u_average_mem_3.u_macro  fakeregfile_128x64  FF      143.1      192.7   -49.6    401  482.2   16.0
u_average_mem_4.u_macro  fakeregfile_128x64  SS      196.7      266.2   -69.5    341  238.1   75.7
u_average_mem_4.u_macro  fakeregfile_128x64  FF      147.6      192.2   -44.6    341  481.1   14.3
u_capture_mem_0.u_macro  fakeram7_64x256     SS      188.5      271.6   -83.1    536  220.1   89.8
u_capture_mem_0.u_macro  fakeram7_64x256     FF      144.4      196.9   -52.5    536  552.3   18.3
u_capture_mem_1.u_macro  fakeram7_64x256     SS      214.4      271.6   -57.2    536  227.2   71.1
u_capture_mem_1.u_macro  fakeram7_64x256     FF      155.8      196.9   -41.1    536  562.2   10.1
u_coef_mem_0.u_macro     fakeram_256x64      SS      186.0      268.7   -82.7    291  182.3   63.4
u_coef_mem_0.u_macro     fakeram_256x64      FF      140.8      195.7   -54.9    291  526.2   23.5
u_coef_mem_1.u_macro     fakeram_256x64      SS      190.4      272.1   -81.7    291  191.6   65.3
u_coef_mem_1.u_macro     fakeram_256x64      FF      144.8      199.0   -54.2    291  534.9   21.3
u_fft_bank_a_0.u_macro   fakeregfile_64x64   SS      187.5      272.7   -85.2    291  143.5   75.5
u_fft_bank_a_0.u_macro   fakeregfile_64x64   FF      139.7      196.8   -57.1    291  451.2   14.2
u_fft_bank_a_1.u_macro   fakeregfile_64x64   SS      193.6      277.2   -83.6    291  217.5   80.1
u_fft_bank_a_1.u_macro   fakeregfile_64x64   FF      145.8      200.0   -54.2    291  511.2   14.6
u_fft_bank_a_2.u_macro   fakeregfile_64x64   SS      194.4      276.9   -82.5    291  228.0   93.8
u_fft_bank_a_2.u_macro   fakeregfile_64x64   FF      146.5      199.8   -53.3    291  481.8   23.3
u_fft_bank_a_3.u_macro   fakeregfile_64x64   SS      192.0      274.3   -82.3    291  214.9   82.3
u_fft_bank_a_3.u_macro   fakeregfile_64x64   FF      144.0      197.6   -53.6    291  471.4   16.4
u_fft_bank_b_0.u_macro   fakeregfile_64x64   SS      206.3      272.9   -66.6    291  184.1   69.4
u_fft_bank_b_0.u_macro   fakeregfile_64x64   FF      149.9      196.9   -47.0    291  494.6   10.5
u_fft_bank_b_1.u_macro   fakeregfile_64x64   SS      220.9      277.5   -56.6    291  261.9   60.0
u_fft_bank_b_1.u_macro   fakeregfile_64x64   FF      155.5      200.2   -44.7    291  534.3   11.0
u_fft_bank_b_2.u_macro   fakeregfile_64x64   SS      222.3      278.0   -55.7    291  277.7   59.7
u_fft_bank_b_2.u_macro   fakeregfile_64x64   FF      157.4      200.6   -43.2    291  505.0   10.5
u_fft_bank_b_3.u_macro   fakeregfile_64x64   SS      219.3      274.8   -55.5    291  265.4   57.4
u_fft_bank_b_3.u_macro   fakeregfile_64x64   FF      154.8      198.4   -43.6    291  491.8   10.1
u_repeat_mem.u_macro     fakeram_256x128     SS      205.0      269.7   -64.7    282  483.5   68.6
u_repeat_mem.u_macro     fakeram_256x128     FF      147.4      195.0   -47.6    282  664.5   14.7
u_seq_mem.u_macro        fakeram7_256x32     SS      176.2      259.7   -83.5    106  477.3   84.9
u_seq_mem.u_macro        fakeram7_256x32     FF      132.3      188.3   -56.0    106  600.8   19.2
=======================  ==================  ======  =====  =========  ======  =====  =====  =====
