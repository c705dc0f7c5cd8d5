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
u_average_mem_0.u_macro  fakeregfile_128x64  SS      224.1      265.8   -41.7    369  154.0  119.7
u_average_mem_0.u_macro  fakeregfile_128x64  FF      163.8      191.4   -27.6    369  446.3   39.3
u_average_mem_1.u_macro  fakeregfile_128x64  SS      209.4      263.6   -54.2    384  162.4   85.0
u_average_mem_1.u_macro  fakeregfile_128x64  FF      157.1      189.7   -32.6    384  427.3   15.9
u_average_mem_2.u_macro  fakeregfile_128x64  SS      218.8      264.0   -45.2    405  239.9   86.3
u_average_mem_2.u_macro  fakeregfile_128x64  FF      166.7      189.8   -23.1    405  478.1   11.6
u_average_mem_3.u_macro  fakeregfile_128x64  SS      219.7      264.8   -45.1    401  224.8  108.0
u_average_mem_3.u_macro  fakeregfile_128x64  FF      167.5      190.5   -23.0    401  462.1   17.0
u_average_mem_4.u_macro  fakeregfile_128x64  SS      209.2      263.2   -54.0    341  302.3  111.9
u_average_mem_4.u_macro  fakeregfile_128x64  FF      163.1      189.4   -26.3    341  494.0   18.5
u_capture_mem_0.u_macro  fakeram7_64x256     SS      188.7      266.9   -78.2    536  183.7  103.6
u_capture_mem_0.u_macro  fakeram7_64x256     FF      139.0      191.7   -52.7    536  533.8   31.0
u_capture_mem_1.u_macro  fakeram7_64x256     SS      207.0      266.9   -59.9    536  190.2   76.4
u_capture_mem_1.u_macro  fakeram7_64x256     FF      146.4      191.7   -45.3    536  540.2   22.1
u_coef_mem_0.u_macro     fakeram_256x64      SS      193.0      270.2   -77.2    291  222.8   70.1
u_coef_mem_0.u_macro     fakeram_256x64      FF      150.2      197.1   -46.9    291  550.7   26.1
u_coef_mem_1.u_macro     fakeram_256x64      SS      201.5      269.4   -67.9    291  287.7   76.6
u_coef_mem_1.u_macro     fakeram_256x64      FF      158.8      196.8   -38.0    291  588.6   15.2
u_fft_bank_a_0.u_macro   fakeregfile_64x64   SS      188.7      266.9   -78.2    291  186.6   72.8
u_fft_bank_a_0.u_macro   fakeregfile_64x64   FF      134.8      191.4   -56.6    291  464.3   16.2
u_fft_bank_a_1.u_macro   fakeregfile_64x64   SS      196.0      270.2   -74.2    291  257.7   86.1
u_fft_bank_a_1.u_macro   fakeregfile_64x64   FF      141.9      193.4   -51.5    291  509.2   21.3
u_fft_bank_a_2.u_macro   fakeregfile_64x64   SS      192.5      271.0   -78.5    291  213.8   90.6
u_fft_bank_a_2.u_macro   fakeregfile_64x64   FF      138.9      194.3   -55.4    291  485.4   27.7
u_fft_bank_a_3.u_macro   fakeregfile_64x64   SS      189.8      269.2   -79.4    291  204.1   83.5
u_fft_bank_a_3.u_macro   fakeregfile_64x64   FF      136.2      192.9   -56.7    291  476.7   21.8
u_fft_bank_b_0.u_macro   fakeregfile_64x64   SS      192.6      267.2   -74.6    291  197.3   68.5
u_fft_bank_b_0.u_macro   fakeregfile_64x64   FF      137.2      191.8   -54.6    291  497.0   15.3
u_fft_bank_b_1.u_macro   fakeregfile_64x64   SS      195.3      273.5   -78.2    291  284.5   96.6
u_fft_bank_b_1.u_macro   fakeregfile_64x64   FF      140.0      196.2   -56.2    291  544.9   33.2
u_fft_bank_b_2.u_macro   fakeregfile_64x64   SS      188.5      273.6   -85.1    291  296.2   89.3
u_fft_bank_b_2.u_macro   fakeregfile_64x64   FF      142.5      196.4   -53.9    291  518.4   22.3
u_fft_bank_b_3.u_macro   fakeregfile_64x64   SS      186.0      269.7   -83.7    291  280.8   90.8
u_fft_bank_b_3.u_macro   fakeregfile_64x64   FF      140.0      193.8   -53.8    291  507.2   24.1
u_repeat_mem.u_macro     fakeram_256x128     SS      186.8      266.5   -79.7    282  485.5   95.1
u_repeat_mem.u_macro     fakeram_256x128     FF      143.8      189.7   -45.9    282  663.8   19.7
u_seq_mem.u_macro        fakeram7_256x32     SS      193.7      256.7   -63.0    107  326.2   74.7
u_seq_mem.u_macro        fakeram7_256x32     FF      137.6      184.7   -47.1    107  549.4   17.1
=======================  ==================  ======  =====  =========  ======  =====  =====  =====
