# ============================================================================
# slice_figure_displaced.def : slice registers pushed off their sites
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gpe_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 67554 42120 ) ;
COMPONENTS 6 ;
    - u_mul_a.a_q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 13824 21330 ) N ;
    - u_mul_a.a_q\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 13824 21600 ) FS ;
    - u_mul_a.a_q\[2\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 18846 21870 ) N ;
    - u_mul_a.a_q\[3\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 13824 26460 ) FS ;
    - u_mul_b.a_q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 14904 1620 ) N ;
    - u_mul_b.a_q\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
