set spare_clusters_min 2
