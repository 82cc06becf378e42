version_d_new 0 d record[42]
version_d_new 1 d record[43]
