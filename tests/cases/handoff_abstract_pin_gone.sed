# Abstract with the pin of hready taken out and the box cut by one row
/^  PIN hready$/,/^  END hready$/d
s/^  SIZE 177.12 BY 354.24 ;/  SIZE 177.12 BY 353.16 ;/
