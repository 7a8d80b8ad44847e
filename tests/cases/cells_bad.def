VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
- u_nand sg13g2_nand4_1 + PLACED ( 1000 3780 ) N ;
- u_buffer sg13g2_buf_2 + PLACED ( 4000 3780 ) N ;
- u_mux sg13g2_mux4_1 + PLACED ( 7000 3780 ) N ;
- FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 12000 3780 ) N ;
END COMPONENTS
END DESIGN
