/^dsr_lane,1,0,/{
p
s/^dsr_lane,1,0,Activ.drawing,/dsr_lane,7,0,nSD.drawing,/
}
