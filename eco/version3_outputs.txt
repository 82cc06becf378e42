version_d_new 0 d record[42]
