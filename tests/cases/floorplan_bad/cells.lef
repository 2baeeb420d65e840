VERSION 5.8 ;
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_R
END LIBRARY
