VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 400 BY 80 STEP 54 270 ;
TRACKS X 9 DO 600 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 600 STEP 36 LAYER M3 ;
TRACKS X 12 DO 450 STEP 48 LAYER M4 ;
TRACKS Y 12 DO 450 STEP 48 LAYER M4 ;
TRACKS X 12 DO 450 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 450 STEP 48 LAYER M5 ;
TRACKS X 16 DO 337 STEP 64 LAYER M6 ;
TRACKS Y 16 DO 337 STEP 64 LAYER M6 ;
TRACKS X 16 DO 337 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 337 STEP 64 LAYER M7 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M3 90 + SHAPE STRIPE ( 2700 0 ) ( 2700 21600 )
      NEW M4 120 + SHAPE STRIPE ( 0 5475 ) ( 21600 5475 )
      NEW M5 1200 + SHAPE STRIPE ( 1350 0 ) ( 1350 21600 )
      NEW M5 1200 + SHAPE STRIPE ( 6750 0 ) ( 6750 21600 )
      NEW M5 1200 + SHAPE STRIPE ( 12150 0 ) ( 12150 21600 )
      NEW M5 1200 + SHAPE STRIPE ( 17550 0 ) ( 17550 21600 )
      NEW M6 288 + SHAPE STRIPE ( 0 2700 ) ( 21600 2700 )
      NEW M7 544 + SHAPE STRIPE ( 5400 0 ) ( 5400 21600 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M3 90 + SHAPE STRIPE ( 13500 0 ) ( 13500 21600 )
      NEW M4 120 + SHAPE STRIPE ( 0 16275 ) ( 21600 16275 )
      NEW M5 1200 + SHAPE STRIPE ( 4050 0 ) ( 4050 21600 )
      NEW M5 1200 + SHAPE STRIPE ( 9450 0 ) ( 9450 21600 )
      NEW M5 1200 + SHAPE STRIPE ( 14850 0 ) ( 14850 21600 )
      NEW M5 1200 + SHAPE STRIPE ( 20250 0 ) ( 20250 21600 )
      NEW M6 288 + SHAPE STRIPE ( 0 13500 ) ( 21600 13500 )
      NEW M7 544 + SHAPE STRIPE ( 16200 0 ) ( 16200 21600 ) ;
END SPECIALNETS
END DESIGN
