# a driver or diode counts from the layer that joins it to the gate, not for the whole net
s/area(d) > 0.16 ? 1 : 0/0/
s/{ var =>/{ "d" => diode, var =>/
s/area(#{var})/area(d) > 0.16 ? 0 : &/
