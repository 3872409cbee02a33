# ============================================================================
# def_without_components.def      Top die with nets and no cells
# ============================================================================
# Deliberate test input for the window count of scripts/drc_windows.py,
# which must fail on it: the top's die and one routed net, but no
# COMPONENTS section, so no cell can be counted in any window.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kinsale_tsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 288576 444960 ) ;
NETS 1 ;
    - _00001_ ( _24446_ A ) ( u_reg_port.rdata_q\[0\]$_SDFF_PP0_ QN ) + USE SIGNAL
      + ROUTED M3 ( 121833 61605 ) ( * 62685 )
      NEW M2 ( 121716 62685 ) ( 121833 * )
      NEW M2 ( 121833 62685 ) VIA23 ;
END NETS
END DESIGN
