/^dsr_lane,10,0,/{
p
s/^dsr_lane,10,0,Metal2.drawing,/dsr_lane,134,0,TopMetal2.drawing,/
}
