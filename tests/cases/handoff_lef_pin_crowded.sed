# LEF abstract with an M4 obstruction 0.05 um above the pin axil_awaddr[2] (55.248 to 55.272 um on the west
# edge), closer than the 0.072 um that M4 asks of wide metal
/^  OBS$/,/^  END$/ {
  /^    LAYER M4 ;$/ a\
     RECT  0.000 55.322 0.156 55.344 ;
}
