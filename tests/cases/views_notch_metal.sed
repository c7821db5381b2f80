# An M5 obstruction in the notch of the top's abstract
/^  OBS$/a\
    LAYER M5 ;\
     RECT  300.0000 450.0000 310.0000 460.0000 ;
