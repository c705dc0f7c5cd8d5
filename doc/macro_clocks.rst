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
u_average_mem_0.u_macro  fakeregfile_128x64  SS      220.5      299.9   -79.4    369  225.8  155.9
u_average_mem_0.u_macro  fakeregfile_128x64  FF      151.5      207.0   -55.5    369  484.6   61.7
u_average_mem_1.u_macro  fakeregfile_128x64  SS      230.3      301.4   -71.1    384  153.9   98.0
u_average_mem_1.u_macro  fakeregfile_128x64  FF      155.9      208.0   -52.1    384  463.8   34.5
u_average_mem_2.u_macro  fakeregfile_128x64  SS      227.2      300.1   -72.9    405  176.1   66.2
u_average_mem_2.u_macro  fakeregfile_128x64  FF      153.2      207.3   -54.1    405  476.2   19.1
u_average_mem_3.u_macro  fakeregfile_128x64  SS      238.8      300.5   -61.7    401  255.9   60.7
u_average_mem_3.u_macro  fakeregfile_128x64  FF      158.8      207.5   -48.7    401  501.0   18.3
u_average_mem_4.u_macro  fakeregfile_128x64  SS      243.0      301.6   -58.6    341  280.7   71.0
u_average_mem_4.u_macro  fakeregfile_128x64  FF      171.6      208.0   -36.4    341  495.3   10.4
u_capture_mem_0.u_macro  fakeram7_64x256     SS      245.7      299.2   -53.5    536   58.8   67.1
u_capture_mem_0.u_macro  fakeram7_64x256     FF      171.4      209.8   -38.4    536  487.4   10.1
u_capture_mem_1.u_macro  fakeram7_64x256     SS      221.2      299.2   -78.0    536  115.5   65.6
u_capture_mem_1.u_macro  fakeram7_64x256     FF      154.4      209.8   -55.4    536  514.1   11.8
u_coef_mem_0.u_macro     fakeram_256x64      SS      201.4      289.0   -87.6    291   95.5   74.4
u_coef_mem_0.u_macro     fakeram_256x64      FF      137.6      199.6   -62.0    291  459.2   35.2
u_coef_mem_1.u_macro     fakeram_256x64      SS      208.3      288.4   -80.1    291  159.4   82.4
u_coef_mem_1.u_macro     fakeram_256x64      FF      144.7      199.2   -54.5    291  491.2   34.8
u_fft_bank_a_0.u_macro   fakeregfile_64x64   SS      225.8      289.5   -63.7    291  184.5   92.9
u_fft_bank_a_0.u_macro   fakeregfile_64x64   FF      154.6      202.3   -47.7    291  469.3   32.4
u_fft_bank_a_1.u_macro   fakeregfile_64x64   SS      205.3      289.5   -84.2    291  185.3  106.5
u_fft_bank_a_1.u_macro   fakeregfile_64x64   FF      138.1      202.3   -64.2    291  501.1   42.5
u_fft_bank_a_2.u_macro   fakeregfile_64x64   SS      207.5      289.1   -81.6    291  199.0  107.3
u_fft_bank_a_2.u_macro   fakeregfile_64x64   FF      141.6      201.9   -60.3    291  508.5   42.1
u_fft_bank_a_3.u_macro   fakeregfile_64x64   SS      181.6      290.6  -109.0    291  201.4   85.0
u_fft_bank_a_3.u_macro   fakeregfile_64x64   FF      121.6      203.5   -81.9    291  517.7   63.4
u_fft_bank_b_0.u_macro   fakeregfile_64x64   SS      211.5      290.0   -78.5    291  152.5  112.0
u_fft_bank_b_0.u_macro   fakeregfile_64x64   FF      145.6      202.9   -57.3    291  459.5   45.7
u_fft_bank_b_1.u_macro   fakeregfile_64x64   SS      225.1      289.9   -64.8    291  198.4  104.1
u_fft_bank_b_1.u_macro   fakeregfile_64x64   FF      154.8      202.9   -48.1    291  527.2   39.0
u_fft_bank_b_2.u_macro   fakeregfile_64x64   SS      204.4      290.1   -85.7    291  213.8  109.8
u_fft_bank_b_2.u_macro   fakeregfile_64x64   FF      141.5      202.8   -61.3    291  541.3   52.8
u_fft_bank_b_3.u_macro   fakeregfile_64x64   SS      213.9      290.1   -76.2    291  218.0  106.7
u_fft_bank_b_3.u_macro   fakeregfile_64x64   FF      144.3      202.8   -58.5    291  527.1   43.9
u_repeat_mem.u_macro     fakeram_256x128     SS      220.4      303.3   -82.9    282  464.3   84.6
u_repeat_mem.u_macro     fakeram_256x128     FF      150.6      209.2   -58.6    282  661.5   25.0
u_seq_mem.u_macro        fakeram7_256x32     SS      250.9      320.3   -69.4    107  413.0   73.9
u_seq_mem.u_macro        fakeram7_256x32     FF      173.5      227.7   -54.2    107  572.2   20.8
=======================  ==================  ======  =====  =========  ======  =====  =====  =====
