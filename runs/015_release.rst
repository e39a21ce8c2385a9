Run 015: release runs of both revisions
=======================================

The sign-off ran with ``--release`` on both revisions at commit dcbe654, each
in its own folder and side by side on seven threads (``build/runs/release_base_2``,
22 minutes, and ``build/runs/release_eco_1``, 21 minutes). The layouts were
those of runs 011 (base) and 014 (ECO). Both passed every release bar::

    SIGNOFF PASS aludra_fpe-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aludra_fpe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check held both to runs/signoff.csv (16 and 17 figures). The slack
of both revisions in ps is listed below.

======  ======  =========================  =========================
Mode    Check   Base, SS / TT / FF         ECO, SS / TT / FF
======  ======  =========================  =========================
func    setup   +27.0 / +239.0 / +290.8    +27.0 / +144.9 / +196.0
func    hold    +29.9 / +19.5 / +9.8       +29.9 / +19.5 / +9.7
shift   setup   +513.3 / +588.9 / +627.8   +513.3 / +589.1 / +627.7
shift   hold    +29.9 / +19.5 / +9.8       +29.9 / +19.5 / +9.7
======  ======  =========================  =========================

Both revisions read 149.5 mW, a static drop of 0.898% on VDD and 1.117% on
VSS, 44.5 ps of clock-pin slew at TT, 0 judged DRC markers on 69 of 345
windows, coverage of 99.86% of lines and 99.65% of branches, and 27 of 30
and 19 of 20 mutants caught.

Stream ports
------------

``make report-paths`` timed both layouts with the parasitics of these runs,
at both stream budgets. The worst slack of each port group at SS, in ps, is
listed below. The columns at the revision's own budget are the ones that
bind (base at 330, ECO at 417).

================================  ============  ============  ============  ============
Port group                        Base 330      Base 417      ECO 330       ECO 417
================================  ============  ============  ============  ============
``s_fwd_`` inputs                 299.0         212.0         299.0         212.0
``s_fb_`` inputs                  299.3         212.3         299.2         212.2
``m_wt_tready``                   142.8         55.8          136.0         49.0
``m_wt_tready`` to FIFO pop       221.7         134.7         215.2         128.2
``s_fwd_tready``                  342.9         255.9         343.0         256.0
``s_fb_tready``                   336.2         249.2         336.2         249.2
``m_wt_`` outputs                 302.5         215.5         266.3         179.3
================================  ============  ============  ============  ============

Every stream port has a register at the pin, so the input and output groups
are limited by the pin-to-register wire and the 42 ps spread of port-register
clock arrival, and keep over 179 ps. ``m_wt_tready`` is limited by its fan-out
in the same cycle: the ready gate of the output stage (OA21, about 51 ps) and
three inverter stages with fanouts of 22, 44 and 22 drive the load-enable
AO32 of 68 output registers and the FIFO read pointer. At 417 ps the base
keeps 55.8 ps and the ECO 49.0 ps, the difference being the longer input
wire on the east edge.

Worst paths of the base
-----------------------

The five worst setup paths at SS in ``func`` all lie in the second
butterfly's twiddle multiplier, from a twiddle factor register to a partial
product register. They are limited by the depth of the first multiplier
stage's adder tree (full-adder carries of 45 to 60 ps each).

::

    == worst setup paths, SS
    1. slack 27.0 ps
       from   u_fft.u_butterfly1.factor_im[1]$_DFF_P_/QN
       to     u_fft.u_butterfly1.product_ri_low[18]$_DFF_P_/D
       units  u_fft
       delays 59.9 ps to u_fft.u_butterfly1._07812_/CON; 53.2 ps to u_fft.u_butterfly1._07804_/SN; 50.1 ps to u_fft.u_butterfly1._07844_/CON
    2. slack 30.2 ps
       from   u_fft.u_butterfly1.factor_re[9]$_DFF_P_/QN
       to     u_fft.u_butterfly1.product_rr_high[19]$_DFF_P_/D
       units  u_fft
       delays 56.3 ps to u_fft.u_butterfly1._06916_/Y; 46.3 ps to u_fft.u_butterfly1._06967_/CON; 44.0 ps to u_fft.u_butterfly1._06951_/CON
    3. slack 31.5 ps
       from   u_fft.u_butterfly1.factor_im[1]$_DFF_P_/QN
       to     u_fft.u_butterfly1.product_ri_low[27]$_DFF_P_/D
       units  u_fft
       delays 59.9 ps to u_fft.u_butterfly1._07812_/CON; 53.2 ps to u_fft.u_butterfly1._07804_/SN; 50.1 ps to u_fft.u_butterfly1._07844_/CON
    4. slack 31.6 ps
       from   u_fft.u_butterfly1.factor_im[1]$_DFF_P_/QN
       to     u_fft.u_butterfly1.product_ii_low[18]$_DFF_P_/D
       units  u_fft
       delays 53.5 ps to u_fft.u_butterfly1._07646_/Y; 50.5 ps to u_fft.u_butterfly1._07645_/Y; 46.7 ps to u_fft.u_butterfly1._07996_/CON
    5. slack 32.9 ps
       from   u_fft.u_butterfly1.factor_re[9]$_DFF_P_/QN
       to     u_fft.u_butterfly1.product_rr_high[18]$_DFF_P_/D
       units  u_fft
       delays 50.4 ps to u_fft.u_butterfly1._06916_/Y; 46.3 ps to u_fft.u_butterfly1._06979_/CON; 45.8 ps to u_fft.u_butterfly1._06952_/CON

The five worst hold paths at FF all run from a sample stream input to its pin
register. The inputs have no minimum outside delay, while the register's clock
arrives about 150 ps after the edge at the pin, so each path carries a chain
of hold buffers, which the flow built with a 15 ps margin.

::

    == worst hold paths, FF
    1. slack 9.8 ps
       from   s_fb_tdata[30]
       to     u_framer.u_fb_skid.pin_data[30]$_DFF_P_/D
       units  port > u_framer
       delays 13.8 ps to hold12491/Y; 13.8 ps to hold12490/Y; 13.5 ps to hold12489/Y
    2. slack 9.8 ps
       from   s_fwd_tdata[15]
       to     u_framer.u_fwd_skid.pin_data[15]$_DFF_P_/D
       units  port > u_framer
       delays 13.3 ps to hold12325/Y; 10.5 ps to input745/Y; 9.8 ps to hold12322/Y
    3. slack 9.8 ps
       from   s_fwd_tdata[29]
       to     u_framer.u_fwd_skid.pin_data[29]$_DFF_P_/D
       units  port > u_framer
       delays 13.3 ps to hold12317/Y; 10.6 ps to input760/Y; 9.8 ps to hold12314/Y
    4. slack 9.9 ps
       from   s_fb_tdata[26]
       to     u_framer.u_fb_skid.pin_data[26]$_DFF_P_/D
       units  port > u_framer
       delays 13.9 ps to hold12417/Y; 13.9 ps to hold12419/Y; 13.8 ps to hold12418/Y
    5. slack 10.0 ps
       from   s_fwd_tdata[25]
       to     u_framer.u_fwd_skid.pin_data[25]$_DFF_P_/D
       units  port > u_framer
       delays 13.3 ps to hold12313/Y; 10.9 ps to input756/Y; 9.7 ps to hold12310/Y

Worst paths of the ECO revision
-------------------------------

The register paths are the same as the base's, because the ECO changed one
buffer and the wires of 70 port nets.

::

    == worst setup paths, SS
    1. slack 27.0 ps
       from   u_fft.u_butterfly1.factor_im[1]$_DFF_P_/QN
       to     u_fft.u_butterfly1.product_ri_low[18]$_DFF_P_/D
       units  u_fft
       delays 59.9 ps to u_fft.u_butterfly1._07812_/CON; 53.2 ps to u_fft.u_butterfly1._07804_/SN; 50.1 ps to u_fft.u_butterfly1._07844_/CON
    2. slack 30.2 ps
       from   u_fft.u_butterfly1.factor_re[9]$_DFF_P_/QN
       to     u_fft.u_butterfly1.product_rr_high[19]$_DFF_P_/D
       units  u_fft
       delays 56.3 ps to u_fft.u_butterfly1._06916_/Y; 46.3 ps to u_fft.u_butterfly1._06967_/CON; 44.0 ps to u_fft.u_butterfly1._06951_/CON
    3. slack 31.5 ps
       from   u_fft.u_butterfly1.factor_im[1]$_DFF_P_/QN
       to     u_fft.u_butterfly1.product_ri_low[27]$_DFF_P_/D
       units  u_fft
       delays 59.9 ps to u_fft.u_butterfly1._07812_/CON; 53.2 ps to u_fft.u_butterfly1._07804_/SN; 50.1 ps to u_fft.u_butterfly1._07844_/CON
    4. slack 31.6 ps
       from   u_fft.u_butterfly1.factor_im[1]$_DFF_P_/QN
       to     u_fft.u_butterfly1.product_ii_low[18]$_DFF_P_/D
       units  u_fft
       delays 53.5 ps to u_fft.u_butterfly1._07646_/Y; 50.5 ps to u_fft.u_butterfly1._07645_/Y; 46.7 ps to u_fft.u_butterfly1._07996_/CON
    5. slack 32.9 ps
       from   u_fft.u_butterfly1.factor_re[9]$_DFF_P_/QN
       to     u_fft.u_butterfly1.product_rr_high[18]$_DFF_P_/D
       units  u_fft
       delays 50.4 ps to u_fft.u_butterfly1._06916_/Y; 46.3 ps to u_fft.u_butterfly1._06979_/CON; 45.8 ps to u_fft.u_butterfly1._06952_/CON

    == worst hold paths, FF
    1. slack 9.8 ps
       from   s_fb_tdata[30]
       to     u_framer.u_fb_skid.pin_data[30]$_DFF_P_/D
       units  port > u_framer
       delays 13.8 ps to hold12491/Y; 13.8 ps to hold12490/Y; 13.5 ps to hold12489/Y
    2. slack 9.8 ps
       from   s_fwd_tdata[15]
       to     u_framer.u_fwd_skid.pin_data[15]$_DFF_P_/D
       units  port > u_framer
       delays 13.3 ps to hold12325/Y; 10.5 ps to input745/Y; 9.8 ps to hold12322/Y
    3. slack 9.8 ps
       from   s_fwd_tdata[29]
       to     u_framer.u_fwd_skid.pin_data[29]$_DFF_P_/D
       units  port > u_framer
       delays 13.3 ps to hold12317/Y; 10.6 ps to input760/Y; 9.8 ps to hold12314/Y
    4. slack 10.0 ps
       from   s_fb_tdata[26]
       to     u_framer.u_fb_skid.pin_data[26]$_DFF_P_/D
       units  port > u_framer
       delays 13.9 ps to hold12417/Y; 13.9 ps to hold12419/Y; 13.8 ps to hold12418/Y
    5. slack 10.0 ps
       from   s_fwd_tdata[25]
       to     u_framer.u_fwd_skid.pin_data[25]$_DFF_P_/D
       units  port > u_framer
       delays 13.3 ps to hold12313/Y; 10.9 ps to input756/Y; 9.7 ps to hold12310/Y

The ``m_wt_tready`` paths of the ECO at 417 ps, to the output registers'
load enable and to the FIFO pop, are listed below.

::

    == m_wt_tready to the output registers' load enable, SS
    1. slack 49.0 ps
       from   m_wt_tready
       to     u_wout.m_wt_tdata[23]$_DFFE_PP_/D
       units  port > u_wout
       delays 50.8 ps to u_wout._2359_/Y; 42.2 ps to rebuffer2192/Y; 37.8 ps to u_wout._3775_/Y
    2. slack 49.4 ps
       from   m_wt_tready
       to     u_wout.m_wt_tdata[20]$_DFFE_PP_/D
       units  port > u_wout
       delays 50.8 ps to u_wout._2359_/Y; 42.2 ps to rebuffer2192/Y; 37.4 ps to u_wout._3757_/Y
    3. slack 50.2 ps
       from   m_wt_tready
       to     u_wout.m_wt_tdata[41]$_DFFE_PP_/D
       units  port > u_wout
       delays 50.8 ps to u_wout._2359_/Y; 42.2 ps to rebuffer2192/Y; 37.0 ps to u_wout._3883_/Y

    == m_wt_tready to the FIFO pop and other registers, SS
    1. slack 128.2 ps
       from   m_wt_tready
       to     u_wout.read_lap$_DFFE_PP_/D
       units  port > u_wout
       delays 51.9 ps to u_wout._2359_/Y; 47.6 ps to rebuffer2188/Y; 29.9 ps to u_wout._4058_/Y
    2. slack 128.3 ps
       from   m_wt_tready
       to     u_wout.read_pointer[3]$_DFFE_PP_/D
       units  port > u_wout
       delays 51.9 ps to u_wout._2359_/Y; 31.2 ps to u_wout._2360_/Y; 31.2 ps to u_wout._2361_/Y
    3. slack 128.5 ps
       from   m_wt_tready
       to     u_wout.read_pointer[1]$_DFFE_PP_/D
       units  port > u_wout
       delays 51.9 ps to u_wout._2359_/Y; 31.2 ps to u_wout._2360_/Y; 31.2 ps to u_wout._2361_/Y

    m_wt_tready reaches 74 register endpoints
