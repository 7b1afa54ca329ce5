# East fabric pin one pitch below its west partner
/PIN fout0_data\[3\]$/,/END fout0_data\[3\]$/s/RECT  784\.914 119\.52 784\.998 119\.544 ;/RECT  784.914 119.424 784.998 119.448 ;/
