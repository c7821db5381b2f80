# Raises the slice's greatest SS insertion in a copy of its clock latency model by 10 ps
s/^set link_slice_insertion(SS,max) 214\.6$/set link_slice_insertion(SS,max) 224.6/
