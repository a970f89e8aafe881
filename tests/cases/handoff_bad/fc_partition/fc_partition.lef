VERSION 5.8 ;
MACRO fc_partition
  CLASS BLOCK ;
  SIZE 135.216 BY 145.26 ;
END fc_partition
END LIBRARY
