# A stand-in abstract of the tile for the top floorplan check's bad case: only its name and size.
VERSION 5.8 ;
MACRO exu_pipe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 80 BY 80 ;
END exu_pipe
END LIBRARY
