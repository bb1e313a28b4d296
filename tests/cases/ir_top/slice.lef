MACRO qm_slice
  CLASS BLOCK ;
  SIZE 10.000 BY 10.000 ;
END qm_slice
