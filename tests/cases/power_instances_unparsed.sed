# A row of the instance table that has lost its total
/^hold1\t/s/\t[^\t]*$//
