&get -n
&st
&syn2
&dch -f
&nf -a -R 1000 -p
&put
topo
stime -c
