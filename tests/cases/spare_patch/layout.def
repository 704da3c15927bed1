VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 15 ;
    - clkbuf BUFx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - cbuf BUFx2_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - g1 AND2x2_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - r$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
    - g2 INVx1_ASAP7_75t_R + PLACED ( 9000 1000 ) N ;
    - scanbuf BUFx2_ASAP7_75t_R + PLACED ( 9000 2080 ) N ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - spare_g00_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 4500 2160 ) N ;
    - spare_g00_or2 OR2x2_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - spare_g00_and2 AND2x2_ASAP7_75t_R + PLACED ( 5500 2160 ) N ;
    - spare_g00_inv0 INVx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - spare_g00_inv1 INVx1_ASAP7_75t_R + PLACED ( 6500 2160 ) N ;
    - spare_g00_buf BUFx2_ASAP7_75t_R + PLACED ( 7500 2160 ) N ;
    - spare_g00_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - spare_g00_flop SDFHx1_ASAP7_75t_R + PLACED ( 7000 2160 ) N ;
END COMPONENTS
END DESIGN
