# Renames the first cell that synthesis named _<n>_ to stray_cell, a name that no class takes
0,/^\(  [A-Za-z0-9_]* \)_[0-9]*_ (/s//\1stray_cell (/
