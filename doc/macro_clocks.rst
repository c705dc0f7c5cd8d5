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
u_average_mem_0.u_macro  fakeregfile_128x64  SS      220.6      300.2   -79.6    369  225.4  155.3
u_average_mem_0.u_macro  fakeregfile_128x64  FF      151.6      207.2   -55.6    369  484.0   61.3
u_average_mem_1.u_macro  fakeregfile_128x64  SS      230.3      301.4   -71.1    384  155.3   97.5
u_average_mem_1.u_macro  fakeregfile_128x64  FF      155.8      208.0   -52.2    384  464.1   34.1
u_average_mem_2.u_macro  fakeregfile_128x64  SS      227.0      300.3   -73.3    405  177.6   66.0
u_average_mem_2.u_macro  fakeregfile_128x64  FF      153.1      207.4   -54.3    405  476.4   18.8
u_average_mem_3.u_macro  fakeregfile_128x64  SS      238.0      300.8   -62.8    401  256.1   61.0
u_average_mem_3.u_macro  fakeregfile_128x64  FF      158.1      207.6   -49.5    401  501.2   18.6
u_average_mem_4.u_macro  fakeregfile_128x64  SS      232.8      301.5   -68.7    341  283.9   70.4
u_average_mem_4.u_macro  fakeregfile_128x64  FF      167.8      207.9   -40.1    341  498.8   12.1
u_capture_mem_0.u_macro  fakeram7_64x256     SS      238.5      299.5   -61.0    536   53.9   69.9
u_capture_mem_0.u_macro  fakeram7_64x256     FF      168.6      210.2   -41.6    536  485.9   10.2
u_capture_mem_1.u_macro  fakeram7_64x256     SS      221.1      299.5   -78.4    536  116.0   67.0
u_capture_mem_1.u_macro  fakeram7_64x256     FF      154.3      210.2   -55.9    536  514.4   13.1
u_coef_mem_0.u_macro     fakeram_256x64      SS      200.6      288.8   -88.2    291   94.6   73.7
u_coef_mem_0.u_macro     fakeram_256x64      FF      136.9      199.5   -62.6    291  458.7   35.7
u_coef_mem_1.u_macro     fakeram_256x64      SS      208.0      288.2   -80.2    291  159.2   82.2
u_coef_mem_1.u_macro     fakeram_256x64      FF      144.4      199.1   -54.7    291  491.3   34.8
u_fft_bank_a_0.u_macro   fakeregfile_64x64   SS      225.8      289.2   -63.4    291  185.0   92.6
u_fft_bank_a_0.u_macro   fakeregfile_64x64   FF      154.5      202.1   -47.6    291  469.4   32.3
u_fft_bank_a_1.u_macro   fakeregfile_64x64   SS      235.9      289.2   -53.3    291  198.4   73.9
u_fft_bank_a_1.u_macro   fakeregfile_64x64   FF      152.6      202.0   -49.4    291  485.6   27.0
u_fft_bank_a_2.u_macro   fakeregfile_64x64   SS      207.3      288.8   -81.5    291  199.1  107.3
u_fft_bank_a_2.u_macro   fakeregfile_64x64   FF      141.5      201.7   -60.2    291  508.5   42.1
u_fft_bank_a_3.u_macro   fakeregfile_64x64   SS      237.5      290.4   -52.9    291  198.9   75.2
u_fft_bank_a_3.u_macro   fakeregfile_64x64   FF      153.9      203.2   -49.3    291  483.8   28.8
u_fft_bank_b_0.u_macro   fakeregfile_64x64   SS      211.5      289.7   -78.2    291  152.6  111.9
u_fft_bank_b_0.u_macro   fakeregfile_64x64   FF      145.5      202.6   -57.1    291  459.6   45.6
u_fft_bank_b_1.u_macro   fakeregfile_64x64   SS      225.1      289.7   -64.6    291  198.9  104.0
u_fft_bank_b_1.u_macro   fakeregfile_64x64   FF      154.7      202.6   -47.9    291  527.2   38.9
u_fft_bank_b_2.u_macro   fakeregfile_64x64   SS      204.3      289.8   -85.5    291  214.0  111.7
u_fft_bank_b_2.u_macro   fakeregfile_64x64   FF      141.5      202.5   -61.0    291  541.6   52.7
u_fft_bank_b_3.u_macro   fakeregfile_64x64   SS      214.1      289.8   -75.7    291  218.7  106.3
u_fft_bank_b_3.u_macro   fakeregfile_64x64   FF      144.5      202.4   -57.9    291  527.0   43.6
u_repeat_mem.u_macro     fakeram_256x128     SS      220.2      303.2   -83.0    282  464.8   84.0
u_repeat_mem.u_macro     fakeram_256x128     FF      150.5      209.0   -58.5    282  661.9   24.3
u_seq_mem.u_macro        fakeram7_256x32     SS      250.9      319.8   -68.9    107  413.7   74.9
u_seq_mem.u_macro        fakeram7_256x32     FF      173.4      227.3   -53.9    107  571.7   20.5
=======================  ==================  ======  =====  =========  ======  =====  =====  =====
